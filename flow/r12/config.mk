# Layout settings of release 1.2

# Release 1.0's settings, then what release 1.2 does differently
include $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk

# Pin frame: every signal pin where release 1.1 has it, placed before global placement
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/r12/pin_frame.tcl
export IO_CONSTRAINTS =
export PIN_FRAME_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/wadmal_pse/eco/6_final.def

# Spare cells, then scan chains that follow the clock leaves
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/r12/place_hook.tcl
export SPARE_PITCH_X ?= 36
export SPARE_PITCH_Y ?= 18
export SCAN_LEAF_SIZE = $(CTS_CLUSTER_SIZE)
export SCAN_LEAF_SPAN = $(CTS_CLUSTER_DIAMETER)

# Clock tree: register gates at the centre of their registers, phase and root gates at the centre
# of their loads, then SLVT buffers of every size. A single buffer size gave 1,789 buffers in
# release 1.1; a list of sizes with clusters of 32 sinks within 30 um gave about 460 at the
# placement, with 270 ps of insertion and 20 ps of skew at SS.
export CTS_BUF_LIST = $(foreach size,2 3 4 6f 8 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_GATE_BARRED ?=
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/r12/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/r12/cts_repair.tcl
export SRAM_CLOCK_LEAD_PS ?= 60

# Repairs aim at 25 ps of setup slack at SS: routing took 15 ps of the repairs' slack in the first
# layout, and the recovery after it needs the 19 ps that the release keeps
export SETUP_SLACK_MARGIN = 25

# Detailed routing: hold repair on extracted wires, then power recovery
export ROUTE_HOLD_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/r12/route_hook.tcl
# The router's extraction reads setup up to about 2.5 ps better than the sign-off's, so the recovery
# keeps that much over the target of 19 ps. Hold is repaired again after it, in both modes, so the
# recovery only keeps it from falling far.
export RECOVER_SLACK_PS ?= 80
export RECOVER_MIN_SETUP_PS ?= 22
export RECOVER_MIN_HOLD_PS ?= 8
