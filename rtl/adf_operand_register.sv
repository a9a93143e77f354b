module adf_operand_register import adf_pkg::*; (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [TABLES-1:0]        slice_valid,
  input  logic [TABLES-1:0][255:0] slice_data,
  output logic [TABLES-1:0]        op_valid,
  output logic [TABLES-1:0][255:0] op_data
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= slice_valid;
    end
  end

  // slice registers
  // load only with reset_n high, because a slice that arrives in reset gets
  // no op_valid and op_data must hold
  logic [TABLES-1:0] slice_load;
  logic [TABLES-1:0] slice_clk;
  logic [255:0]      operand0;
  logic [255:0]      operand1;
  logic [255:0]      operand2;
  logic [255:0]      operand3;

  assign slice_load = slice_valid & {TABLES{reset_n}};

  adf_clock_gate u_slice0_gate (
    .clk        (clk),
    .enable     (slice_load[0]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[0])
  );

  adf_clock_gate u_slice1_gate (
    .clk        (clk),
    .enable     (slice_load[1]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[1])
  );

  adf_clock_gate u_slice2_gate (
    .clk        (clk),
    .enable     (slice_load[2]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[2])
  );

  adf_clock_gate u_slice3_gate (
    .clk        (clk),
    .enable     (slice_load[3]),
    .test_enable(scan_en),
    .gated_clk  (slice_clk[3])
  );

  always_ff @(posedge slice_clk[0]) begin
    operand0 <= slice_data[0];
  end

  always_ff @(posedge slice_clk[1]) begin
    operand1 <= slice_data[1];
  end

  always_ff @(posedge slice_clk[2]) begin
    operand2 <= slice_data[2];
  end

  always_ff @(posedge slice_clk[3]) begin
    operand3 <= slice_data[3];
  end

  assign op_data = {operand3, operand2, operand1, operand0};

endmodule
