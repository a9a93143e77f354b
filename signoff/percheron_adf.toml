include = "signoff/percheron_adf.limits.toml"
design = "design.json"

[files]
synth = "build/percheron_adf/results/asap7/percheron_adf/base/1_2_yosys.v"
odb = "build/percheron_adf/results/asap7/percheron_adf/base/6_final.odb"
gds = "build/percheron_adf/results/asap7/percheron_adf/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "adf_table"
lef = "build/adf_table/views/adf_table.lef"
gds = "build/adf_table/results/asap7/adf_table/base/6_final.gds"
lib = { slow = "build/adf_table/views/adf_table_slow.lib", typical = "build/adf_table/views/adf_table_typical.lib", fast = "build/adf_table/views/adf_table_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/percheron_adf.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/percheron_adf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/percheron_adf.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
