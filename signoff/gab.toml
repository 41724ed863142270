include = ["signoff/gab.limits.toml", "signoff/gab.sources.toml"]
design = "design.json"

# about 130,000 cells after the clock tree: every tool gets three times its time-out
patience = 3

[files]
synth = "build/gab/1_synth.v"
odb = "build/gab/6_final.odb"
gds = "build/gab/6_final.gds"

# macro views: the kit's, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# M8 and M9 carry only the supply grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
