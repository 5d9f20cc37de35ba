# Layout settings of release 1.5

# Release 1.2's settings, then what release 1.5 does differently
include $(dir $(lastword $(MAKEFILE_LIST)))/../r12/config.mk

# Pin frame: release 1.4's routed layout
export PIN_FRAME_DEF ?= $(PROJECT_DIR)/build/flow/results/asap7/wadmal_pse/r14/6_final.def

# Core reset synchronizer at the centre of its loads, ahead of the placed repair
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/r15/resize.tcl
export RESET_SYNCHRONIZER = u_core_reset_sync

# Clock cluster: the root gate and every gate that it drives stand together. The script reports
# where the open shares (flow/r15/gate_shares.txt, from the workload) weight the trunks' lengths
# least, at about (149, 110) um. There the farthest loads lie 210 um away, and the tree came out
# 25 to 40 ps later than the 250 ps of mean insertion allows, so the cluster stands at release
# 1.4's root gate place near the core's centre, for 7% more weighted trunk length.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/r15/clock_tree.tcl
export CLOCK_ROOT_GATE = u_root_gate.u_cell
export CLOCK_PORT = clk
export CLOCK_GATE_SHARES ?= $(PROJECT_DIR)/flow/r15/gate_shares.txt
export CLOCK_CLUSTER_XY ?= 102 86
export CLOCK_ROOT_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CLOCK_CLUSTER_GATE_CELL = ICGx4_ASAP7_75t_SL

# Clock tree clusters of up to 36 um, where release 1.2 took 30 um. With the fixes' netlist the
# tree builder put 443 leaf buffers under clusters of 30 um and the tree reached 528 cells, against
# 305 and 369 before. The scan chains keep release 1.2's leaves of 30 um.
export SCAN_LEAF_SPAN := 30
export CTS_CLUSTER_DIAMETER = 36

# Hold repair behind the tree with the kit's delay cells, and each SRAM clock on the earliest of the
# six taps that the distance guesses earliest, through the earliest of two chain styles
export POST_CTS_TCL = $(PROJECT_DIR)/flow/r15/cts_repair.tcl
export SRAM_TAP_TRIES = 6

# SRAM clock chains: release 1.2's BUFx6f every 40 um, and BUFx12f every 60 um or BUFx16f every
# 90 um behind a BUFx6f
export SRAM_CHAIN_STYLES = {BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL 40} {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL 60} \
  {BUFx6f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL 90}

# Repairs aim at 30 ps of setup slack at SS and the recovery keeps 26 ps: in the second and third
# layouts the sign-off read the worst path 4.7 ps below the router's extraction (17.3 against
# 22.1 ps), where release 1.2 saw 2.5 ps
export SETUP_SLACK_MARGIN = 30
export RECOVER_MIN_SETUP_PS = 26

# The routed hold repair keeps 12 ps on paths from input ports: the sign-off read a scan_in path at
# 9.7 ps where the repair's own extraction read 10.0 ps
export ECO_PORT_HOLD_MARGIN = 12
