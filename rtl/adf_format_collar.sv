module adf_format_collar (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        func_read,
  input  logic [6:0]  func_raddr,
  input  logic        func_write,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,

  input  logic        bist_run,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,

  output logic        select,
  output logic        ram_read,
  output logic [6:0]  ram_raddr,
  output logic        ram_write,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata,

  output logic        bist_load,
  input  logic [63:0] data,
  output logic        bist_fail
);

  // bist operation
  logic       operation;
  logic       operation_clk;
  logic       read_q;
  logic       write_q;
  logic [7:0] addr_q;
  logic       invert_q;
  logic       checker_q;

  assign operation = bist_read | bist_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      select <= bist_run;
      read_q <= bist_read;
      write_q <= bist_write;
    end
  end

  adf_clock_gate u_operation_gate (
    .clk        (clk),
    .enable     (operation),
    .test_enable(scan_en),
    .gated_clk  (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    addr_q <= bist_addr;
    invert_q <= bist_invert;
    checker_q <= bist_checker;
  end

  // background pattern
  logic        pattern_even;
  logic        pattern_odd;
  logic [63:0] pattern;

  assign pattern_even = (checker_q & addr_q[0]) ^ invert_q;
  assign pattern_odd = (checker_q & ~addr_q[0]) ^ invert_q;
  assign pattern = {32{pattern_odd, pattern_even}};

  // sram input mux
  // enables and compare stay off in the upper half of each sweep, because
  // address 128 would otherwise alias word 0
  logic in_range;
  logic bist_ram_read;
  logic bist_ram_write;

  assign in_range = ~addr_q[7];
  assign bist_ram_read = read_q & in_range;
  assign bist_ram_write = write_q & in_range;

  assign ram_read = select ? bist_ram_read : func_read;
  assign ram_write = select ? bist_ram_write : func_write;
  assign ram_raddr = select ? addr_q[6:0] : func_raddr;
  assign ram_waddr = select ? addr_q[6:0] : func_waddr;
  assign ram_wdata = select ? pattern : func_wdata;

  // read flags
  logic check_read;
  logic compare_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_read <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      check_read <= bist_ram_read;
      compare_read <= check_read;
    end
  end

  assign bist_load = check_read;

  // expected word
  // both stages share one gate. a stage can pick up a stale value, but only
  // while its read flag is low
  logic expect_enable;
  logic expect_clk;
  logic expect_even_sram;
  logic expect_odd_sram;
  logic expect_even;
  logic expect_odd;

  assign expect_enable = bist_ram_read | check_read;

  adf_clock_gate u_expect_gate (
    .clk        (clk),
    .enable     (expect_enable),
    .test_enable(scan_en),
    .gated_clk  (expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    expect_even_sram <= pattern_even;
    expect_odd_sram <= pattern_odd;
    expect_even <= expect_even_sram;
    expect_odd <= expect_odd_sram;
  end

  // compare
  logic [63:0] expected;
  logic        mismatch;

  assign expected = {32{expect_odd, expect_even}};
  assign mismatch = |(data ^ expected);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_read & mismatch;
    end
  end

endmodule
