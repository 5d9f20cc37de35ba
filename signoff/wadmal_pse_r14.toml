# Release 1.4: the input's admit term mended by a metal-only ECO of release 1.3
include = "signoff/wadmal_pse.limits.toml"
name = "wadmal_pse-r14"
design = "build/r14/src/design.json"

# The layout under judgement; -D layout=FOLDER judges a copy
[vars]
layout = "build/flow/results/asap7/wadmal_pse/r14"

[files]
synth = "build/r14/synth/wadmal_pse.v"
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

# Clock-domain crossings as in release 1.3, since the ECO adds no register and the spare flops keep their names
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
from = ["u_apb_regs.passes", "u_apb_regs.weight", "u_apb_regs.point_order", "u_apb_regs.view", "spare_22_flop0"]
to = ["u_config_sync.copy_passes", "u_config_sync.copy_weight", "u_config_sync.copy_point_order", "u_config_sync.copy_view", "spare_22_flop1"]
reason = "the configuration stays still while its request is raised, and the clk side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.copy_busy", "u_status_sync.copy_bricks", "u_status_sync.copy_brick_cycles", "u_status_sync.copy_framing", "u_status_sync.copy_order", "spare_34_flop1"]
to = ["u_apb_regs.busy", "u_apb_regs.bricks", "u_apb_regs.brick_cycles", "u_apb_regs.framing_error", "u_apb_regs.order_error", "spare_23_flop0"]
reason = "the status snapshot stays still while its request is raised, and the pclk side loads it only on the synchronized request"

# What release 1.4 keeps from release 1.3's routed layout: only connections and wires change
[frozen]
start = "build/flow/results/asap7/wadmal_pse/r13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: release 1.3's cells, places, pin frame and top grid stay, and the mended admit term is wired into its spare cells"

# Faults in the ORDER logic, which the mutant draws do not reach, planted in the copy
# Three of release 1.2's patches no longer apply beside the HOLD lines, so the copy has its own
[[fault]]
name = "order_previous_code"
build = "patch -p1 -s -d build/r14/src < tests/faults/order_previous_code.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_copy_not_taken"
build = "patch -p1 -s -d build/r14/src < tests/faults/order_copy_not_taken_r13.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_every_cycle"
build = "patch -p1 -s -d build/r14/src < tests/faults/order_every_cycle.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_reset_one"
build = "patch -p1 -s -d build/r14/src < tests/faults/order_reset_one_r13.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_read_back"
build = "patch -p1 -s -d build/r14/src < tests/faults/order_read_back_r13.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

# Faults in the HOLD control, planted in the copy
[[fault]]
name = "hold_ignored"
build = "patch -p1 -s -d build/r14/src < tests/faults/hold_ignored.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

[[fault]]
name = "hold_latched_per_brick"
build = "patch -p1 -s -d build/r14/src < tests/faults/hold_latched_per_brick.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

[[fault]]
name = "hold_held_without_idle"
build = "patch -p1 -s -d build/r14/src < tests/faults/hold_held_without_idle.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

[[fault]]
name = "hold_held_not_launched"
build = "patch -p1 -s -d build/r14/src < tests/faults/hold_held_not_launched.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

# STATUS.HELD loaded from the live HELD in every pclk cycle, outside the status snapshot: the
# netlist is release 1.4's routed layout with that flop's D moved, so only the new crossing differs
[[fault]]
name = "hold_held_every_cycle"
build = "patch -p1 -s -d build/r14/src < tests/faults/held_copied_every_cycle.patch && python3 tests/faults/held_copied_every_cycle.py build/flow/results/asap7/wadmal_pse/r14/6_final.def"
fails = "crossings:unlisted/func"
needs = ["build/flow/results/asap7/wadmal_pse/r14/6_final.def"]

# Faults in the admit term of release 1.4, planted in the copy. The old ID stands in for
# release 1.3's hold_old_id, whose patch no longer applies.
[[fault]]
name = "admit_r13"
build = "patch -p1 -s -d build/r14/src < tests/faults/admit_r13.patch"
fails = "bench:run/test=one_beat_brick,seed=13"

[[fault]]
name = "admit_framing_only"
build = "patch -p1 -s -d build/r14/src < tests/faults/admit_framing_only.patch"
fails = "bench:run/test=dropped_bricks,seed=14"

[[fault]]
name = "admit_one_cycle_short"
build = "patch -p1 -s -d build/r14/src < tests/faults/admit_one_cycle_short.patch"
fails = "bench:run/test=one_beat_brick,seed=13"

[[fault]]
name = "admit_old_id"
build = "patch -p1 -s -d build/r14/src < tests/faults/admit_old_id.patch"
fails = "bench:run/test=apb,seed=6"

# HELD without its result-beat term (held_without_result_term.patch) or without its
# input-buffer term (held_without_input_term.patch) changes nothing at the ports, so neither is
# an entry here. make prove-held-terms proves both equal, each with a control that must fail.
