# Sign-off configuration of the flat block; the specification's limits are included unchanged.
include = "signoff/rumilly_pta.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rumilly_pta/synth.v"
def = "build/rumilly_pta/final.def"
gds = "build/rumilly_pta/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models: the kit ships none for the fakeram7 macros, and the fakeregfile's has other ports
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# every port is driven by a mid-size LVT buffer and loads a few fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
