# Andijan-LSU sign-off configuration
include = "signoff/andijan_lsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/andijan_lsu/1_synth.v"
odb = "build/andijan_lsu/6_final.odb"
gds = "build/andijan_lsu/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# memories, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched by placement"
