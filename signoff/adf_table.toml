include = "signoff/adf_table.limits.toml"
design = "designs/adf_table.json"

[files]
synth = "build/adf_table/results/asap7/adf_table/base/1_synth.v"
odb = "build/adf_table/results/asap7/adf_table/base/6_final.odb"
gds = "build/adf_table/results/asap7/adf_table/base/6_final.gds"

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
