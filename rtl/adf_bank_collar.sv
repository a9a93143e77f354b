module adf_bank_collar (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,

  input  logic         bist_run,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  output logic [127:0] data,
  output logic         bist_fail
);

  // background pattern
  logic         pattern_even;
  logic         pattern_odd;
  logic [127:0] pattern;

  assign pattern_even = (bist_checker & bist_addr[0]) ^ bist_invert;
  assign pattern_odd = (bist_checker & ~bist_addr[0]) ^ bist_invert;
  assign pattern = {64{pattern_odd, pattern_even}};

  // sram input mux
  logic mux_ce;
  logic mux_we;

  assign mux_ce = bist_run ? (bist_read | bist_write) : func_ce;
  assign mux_we = bist_run ? bist_write : func_we;
  assign ram_ce = mux_ce & ~scan_en;
  assign ram_we = mux_we & ~scan_en;
  assign ram_addr = bist_run ? bist_addr : func_addr;
  assign ram_wdata = bist_run ? pattern : func_wdata;

  // read flags
  logic bank_read;
  logic check_read;
  logic compare_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_read <= 1'b0;
      check_read <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      bank_read <= ram_ce & ~ram_we;
      check_read <= bist_run & ram_ce & ~ram_we;
      compare_read <= check_read;
    end
  end

  // first data flop
  logic data_clk;

  adf_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (bank_read),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= ram_rdata;
  end

  // expected word, two cycles behind the pattern
  logic expect_even_sram;
  logic expect_odd_sram;
  logic expect_even;
  logic expect_odd;

  always_ff @(posedge clk) begin
    expect_even_sram <= pattern_even;
    expect_odd_sram <= pattern_odd;
    expect_even <= expect_even_sram;
    expect_odd <= expect_odd_sram;
  end

  // compare
  logic [127:0] expected;
  logic         mismatch;

  assign expected = {64{expect_odd, expect_even}};
  assign mismatch = |(data ^ expected);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_read & mismatch;
    end
  end

endmodule
