# Release 1.5: release 1.4's function on a gated clock distribution, in release 1.4's pin frame
include = "signoff/wadmal_pse.limits.toml"
name = "wadmal_pse-r15"
design = "design.json"

[files]
synth = "build/synth/wadmal_pse.v"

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

# Ports that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[62]", "s_axis_tdata[63]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 31:30 and 63:62 of an input beat are ignored, and no register holds bits 31:30 of an APB write"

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
