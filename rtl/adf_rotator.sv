module adf_rotator (
  input  logic [511:0] line,
  input  logic [5:0]   offset,
  input  logic [2:0]   size,
  output logic [255:0] entry
);

  // rotate by the largest step first, so that each stage keeps only the
  // bytes that the later stages can still reach
  logic [63:0][7:0] line_bytes;
  logic [62:0][7:0] rotate_32;
  logic [46:0][7:0] rotate_16;
  logic [38:0][7:0] rotate_8;
  logic [34:0][7:0] rotate_4;
  logic [32:0][7:0] rotate_2;
  logic [31:0][7:0] rotate_1;

  assign line_bytes = line;

  for (genvar j = 0; j < 63; j++) begin : g_rotate_32
    assign rotate_32[j] = offset[5] ? line_bytes[(j + 32) % 64] : line_bytes[j];
  end

  for (genvar j = 0; j < 47; j++) begin : g_rotate_16
    assign rotate_16[j] = offset[4] ? rotate_32[j + 16] : rotate_32[j];
  end

  for (genvar j = 0; j < 39; j++) begin : g_rotate_8
    assign rotate_8[j] = offset[3] ? rotate_16[j + 8] : rotate_16[j];
  end

  for (genvar j = 0; j < 35; j++) begin : g_rotate_4
    assign rotate_4[j] = offset[2] ? rotate_8[j + 4] : rotate_8[j];
  end

  for (genvar j = 0; j < 33; j++) begin : g_rotate_2
    assign rotate_2[j] = offset[1] ? rotate_4[j + 2] : rotate_4[j];
  end

  for (genvar j = 0; j < 32; j++) begin : g_rotate_1
    assign rotate_1[j] = offset[0] ? rotate_2[j + 1] : rotate_2[j];
  end

  // size mask
  logic [31:0] keep;

  always_comb begin
    case (size)
      3'd0:    keep = 32'h0000_0003;
      3'd1:    keep = 32'h0000_000f;
      3'd2:    keep = 32'h0000_00ff;
      3'd3:    keep = 32'h0000_ffff;
      default: keep = 32'hffff_ffff;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      entry[8*i +: 8] = rotate_1[i] & {8{keep[i]}};
    end
  end

endmodule
