include = "signoff/adf_table.limits.toml"
design = "designs/adf_table.json"

[files]
synth = "build/adf_table/results/asap7/adf_table/base/1_2_yosys.v"
odb = "build/adf_table/results/asap7/adf_table/eco/6_final.odb"
# the copy whose via cells carry the partition's prefix, which the top merges, so that the
# top's levels check finds this run on the same GDS
gds = "build/adf_table/results/asap7/adf_table/eco/6_final_merge.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/adf_table.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/adf_table.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/adf_table.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# partition budgets, derived in the plan (section Partition budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]
