# Release 1.5: release 1.4's function on a gated clock distribution, in release 1.4's pin frame
include = "signoff/wadmal_pse.limits.toml"
name = "wadmal_pse-r15"
design = "design.json"

# The layout under judgement; -D layout=FOLDER judges a copy
[vars]
layout = "build/flow/results/asap7/wadmal_pse/r15"

[files]
synth = "build/r15/synth/wadmal_pse.v"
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

# Clock-domain crossings: release 1.4's, with the HOLD and HELD registers under their RTL names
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
from = ["u_apb_regs.passes", "u_apb_regs.weight", "u_apb_regs.point_order", "u_apb_regs.view", "u_apb_regs.hold"]
to = ["u_config_sync.copy_passes", "u_config_sync.copy_weight", "u_config_sync.copy_point_order", "u_config_sync.copy_view", "u_config_sync.copy_hold"]
reason = "the configuration stays still while its request is raised, and the clk side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.copy_busy", "u_status_sync.copy_bricks", "u_status_sync.copy_brick_cycles", "u_status_sync.copy_framing", "u_status_sync.copy_order", "u_status_sync.copy_held"]
to = ["u_apb_regs.busy", "u_apb_regs.bricks", "u_apb_regs.brick_cycles", "u_apb_regs.framing_error", "u_apb_regs.order_error", "u_apb_regs.held"]
reason = "the status snapshot stays still while its request is raised, and the pclk side loads it only on the synchronized request"

# What release 1.5 keeps from release 1.4's routed layout
[frozen]
start = "build/flow/results/asap7/wadmal_pse/r14/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the pin frame, outline and top grid of release 1.4 are kept so that the block drops into the chip's floorplan unchanged; placement, clock tree and netlist are new"

# Faults in the ORDER logic, which the mutant draws do not reach, planted in the copy
[[fault]]
name = "order_previous_code"
patch = "tests/faults/order_previous_code.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_copy_not_taken"
patch = "tests/faults/order_copy_not_taken_r13.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_every_cycle"
patch = "tests/faults/order_every_cycle.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_reset_one"
patch = "tests/faults/order_reset_one_r13.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

[[fault]]
name = "order_read_back"
patch = "tests/faults/order_read_back_r13.patch"
fails = "bench:run/test=order,order_resets,seed=9,10"

# Faults in the HOLD control, planted in the copy
[[fault]]
name = "hold_ignored"
patch = "tests/faults/hold_ignored.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

[[fault]]
name = "hold_latched_per_brick"
patch = "tests/faults/hold_latched_per_brick.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

[[fault]]
name = "hold_held_without_idle"
patch = "tests/faults/hold_held_without_idle.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

[[fault]]
name = "hold_held_not_launched"
patch = "tests/faults/hold_held_not_launched.patch"
fails = "bench:run/test=hold,hold_resets,seed=11,12"

# Faults in the admit term of release 1.4, planted in the copy. The old ID stands in for
# release 1.3's hold_old_id, whose patch no longer applies.
[[fault]]
name = "admit_r13"
patch = "tests/faults/admit_r13.patch"
fails = "bench:run/test=one_beat_brick,seed=13"

[[fault]]
name = "admit_framing_only"
patch = "tests/faults/admit_framing_only_r15.patch"
fails = "bench:run/test=dropped_bricks,seed=14"

[[fault]]
name = "admit_one_cycle_short"
patch = "tests/faults/admit_one_cycle_short.patch"
fails = "bench:run/test=one_beat_brick,seed=13"

[[fault]]
name = "admit_old_id"
patch = "tests/faults/admit_old_id.patch"
fails = "bench:run/test=apb,seed=6"

# HELD without its result-beat term (held_without_result_term.patch) or without its
# input-buffer term (held_without_input_term.patch) changes nothing at the ports, so neither is
# an entry here. make prove-held-terms proves both equal, each with a control that must fail.

# The dropped-brick check of the bench's accounting, seen failing (design review U1)
[[fault]]
name = "status_order_not_taken"
patch = "tests/faults/status_order_not_taken.patch"
fails = "bench:run/test=errors,seed=5"

# Faults in the gates of release 1.5
[[fault]]
name = "config_gate_shut_at_brick_start"
patch = "tests/faults/config_gate_shut_at_brick_start.patch"
fails = "bench:run/test=config,seed=4"

[[fault]]
name = "labels_gate_without_read_data"
patch = "tests/faults/labels_gate_without_read_data.patch"
fails = "bench:run/test=workload"

# A gate that misses the edges of the synchronized reset passes the locked bench, whose registers
# all load before they are read; the lockstep run against release 1.4 catches it. Release 1.4's
# copy stays as built, since the planted change would stop rtl/ taking back release 1.5's patch.
[[fault]]
name = "config_gate_without_reset"
patch = "tests/faults/config_gate_without_reset.patch"
command = "make -o build/r14f/src/files.f lockstep-run RUN=config"
needs = ["build/r14f/src/files.f"]
says = "LOCKSTEP MISMATCH"
