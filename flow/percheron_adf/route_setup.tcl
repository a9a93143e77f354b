# layer reserve
# With the stock reserve of 25% on every layer, global routing left 157 overflows on M3 to
# M7 in the 1.4 um pin gaps of the format SRAMs, where their hold buffers crowd, while those
# layers were about 26% used elsewhere. M3 to M7 keep 15%, and M2, which the cell pins
# crowd, keeps the stock 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
