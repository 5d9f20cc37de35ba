# Layout settings of release 1.5

# Release 1.2's settings, then what release 1.5 does differently
include $(dir $(lastword $(MAKEFILE_LIST)))/../r12/config.mk

# Pin frame: release 1.4's routed layout
export PIN_FRAME_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/wadmal_pse/r14/6_final.def

# Core reset synchronizer at the centre of its loads, ahead of the placed repair
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/r15/resize.tcl
export RESET_SYNCHRONIZER = u_core_reset_sync

# Clock cluster: the root gate and every gate that it drives stand together where the open shares
# weight the trunks' lengths least (flow/r15/gate_shares.txt, from the workload)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/r15/clock_tree.tcl
export CLOCK_ROOT_GATE = u_root_gate.u_cell
export CLOCK_PORT = clk
export CLOCK_GATE_SHARES ?= $(PROJECT_DIR)/flow/r15/gate_shares.txt
export CLOCK_CLUSTER_XY ?=
