module adf_format_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic ren;
  logic wen;

  assign ren = read_enable & ~scan_en;
  assign wen = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ('1)
  );

endmodule
