module adf_extractor import adf_pkg::*; (
  input  logic [255:0]         entry,
  input  logic [DESC_BITS-1:0] descriptor,
  output logic [63:0]          field
);

  logic [4:0] source;
  logic [1:0] width;

  assign source = descriptor[4:0];
  assign width = descriptor[6:5];

  // 8-byte window at the source byte, largest step first; bytes past the
  // entry read as zero
  logic [38:0][7:0] padded;
  logic [22:0][7:0] shift_16;
  logic [14:0][7:0] shift_8;
  logic [10:0][7:0] shift_4;
  logic [8:0][7:0]  shift_2;
  logic [7:0][7:0]  window;

  assign padded = {56'b0, entry};

  for (genvar j = 0; j < 23; j++) begin : g_shift_16
    assign shift_16[j] = source[4] ? padded[j + 16] : padded[j];
  end

  for (genvar j = 0; j < 15; j++) begin : g_shift_8
    assign shift_8[j] = source[3] ? shift_16[j + 8] : shift_16[j];
  end

  for (genvar j = 0; j < 11; j++) begin : g_shift_4
    assign shift_4[j] = source[2] ? shift_8[j + 4] : shift_8[j];
  end

  for (genvar j = 0; j < 9; j++) begin : g_shift_2
    assign shift_2[j] = source[1] ? shift_4[j + 2] : shift_4[j];
  end

  for (genvar j = 0; j < 8; j++) begin : g_window
    assign window[j] = source[0] ? shift_2[j + 1] : shift_2[j];
  end

  // field width
  logic [7:0]       keep;
  logic [7:0][7:0]  masked;

  assign field = masked;

  assign keep = {{4{width == 2'd3}}, {2{width >= 2'd2}}, width != 2'd0, 1'b1};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      masked[j] = window[j] & {8{keep[j]}};
    end
  end

endmodule
