module percheron_adf_harness (clk);
  input clk;

  wire hit_valid;
  wire cfg_in_data;
  wire op_valid;
  wire cfg_out_valid;

  // bits left open, removed after linking
  wire [3:1] open_hit_valid;
  wire [63:36] open_cfg_in_data_high;
  wire [34:0] open_cfg_in_data_low;
  wire [3:1] open_op_valid;

  percheron_adf u_block (
    .clk(clk),
    .hit_valid({open_hit_valid, hit_valid}),
    .cfg_in_data({open_cfg_in_data_high, cfg_in_data, open_cfg_in_data_low}),
    .op_valid({open_op_valid, op_valid}),
    .cfg_out_valid(cfg_out_valid)
  );

  // launch registers toggle on their own output
  DFFHQNx1_ASAP7_75t_R u_north (.CLK(clk), .D(hit_valid), .QN(hit_valid));
  DFFHQNx1_ASAP7_75t_R u_west (.CLK(clk), .D(cfg_in_data), .QN(cfg_in_data));

  DFFHQNx1_ASAP7_75t_R u_south (.CLK(clk), .D(op_valid), .QN());
  DFFHQNx1_ASAP7_75t_R u_east (.CLK(clk), .D(cfg_out_valid), .QN());
endmodule
