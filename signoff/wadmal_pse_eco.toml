# Release 1.1: the routed release-1.0 layout after the point-order ECO
include = "signoff/wadmal_pse.limits.toml"
name = "wadmal_pse-eco"
design = "build/r12/src/design.json"

# The layout under judgement; -D layout=FOLDER judges a copy
[vars]
layout = "build/flow/results/asap7/wadmal_pse/eco"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_core_reset_sync.released", "u_apb_core_reset_sync.stage", "u_apb_core_reset_sync.released"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage", "u_apb_reset_sync.released", "u_core_apb_reset_sync.stage", "u_core_apb_reset_sync.released"]
reason = "presetn is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
gated_by = ["u_core_reset_sync.released", "u_core_apb_reset_sync.released", "u_apb_reset_sync.released", "u_apb_core_reset_sync.released"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer that either reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.passes", "u_apb_regs.weight", "u_apb_regs.point_order", "u_apb_regs.view"]
to = ["u_config_sync.copy_passes", "u_config_sync.copy_weight", "u_config_sync.copy_point_order", "u_config_sync.copy_view"]
reason = "the configuration stays still while its request is raised, and the clk side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.copy_busy", "u_status_sync.copy_bricks", "u_status_sync.copy_brick_cycles", "u_status_sync.copy_framing", "u_status_sync.copy_order"]
to = ["u_apb_regs.busy", "u_apb_regs.bricks", "u_apb_regs.brick_cycles", "u_apb_regs.framing_error", "u_apb_regs.order_error"]
reason = "the status snapshot stays still while its request is raised, and the pclk side loads it only on the synchronized request"

# What the ECO keeps from its start, the routed release-1.0 layout before fill
[frozen]
start = "$layout/0_start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_apb_regs.point_order*", "u_config_sync.copy_point_order*", "u_engine_control.point_order*"]
reason = "the three new registers of CTRL.ORDER join the clock tree as sinks of existing leaves; no signal uses M8 and M9, whose straps and vias belong to the grid"

# Faults in the ORDER logic, which the mutant draws do not reach
[[fault]]
patch = "tests/faults/order_previous_code.patch"
fails = "bench:run/test=order,seed=9"

[[fault]]
patch = "tests/faults/order_copy_not_taken.patch"
fails = "bench:run/test=order,seed=9"

[[fault]]
patch = "tests/faults/order_every_cycle.patch"
fails = "bench:run/test=order,seed=9"

[[fault]]
patch = "tests/faults/order_reset_one.patch"
fails = "bench:run/test=order_resets,seed=10"

[[fault]]
patch = "tests/faults/order_read_back.patch"
fails = "bench:run/test=order,seed=9"
