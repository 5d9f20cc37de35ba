include = "signoff/wadmal_pse.limits.toml"
design = "design.json"

# The layout under judgement; -D layout=FOLDER judges a copy
[vars]
layout = "build/flow/results/asap7/wadmal_pse/base"

[files]
synth = "build/synth/wadmal_pse.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Power window
[power]
mode = "func"
workload = "test=workload"
