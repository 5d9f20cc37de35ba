# Layout settings of wadmal_pse

# Design
export DESIGN_NAME = wadmal_pse
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries: LVT first (flops and clock buffers), RVT for the clock gates and port drivers of the
# netlist, SLVT for repair; both corners of the sign-off, and the typical one for clock slew
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x128 fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: floorplan.tcl derives an outline from these and reports it, then builds the frozen one
export FROZEN_DIE = 218.592 174.96
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
# Drop the synthesis buffers in place of the flow's timing repair on the unplaced netlist, which
# turned most LVT cells to RVT; the timing-driven placement repairs with wires in view.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros and taps
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Placement repair
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/resize.tcl

# Clock tree: trunks of BUFx12, priced as M5; timing repair only once the constraints have seen the tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Detailed routing: repair hold again on the extracted wires. The repairs before it time estimated
# wires, which read single paths up to 11 ps slower than extraction, and release 1.0 ended with 50
# endpoints under the margin (scan_in[16] at 5.1 ps). The router's own extraction reads up to 2.5 ps
# more hold than the sign-off's, hence the higher aim. ROUTE_HOLD_REPAIR = 1 turns the step on for a
# new layout; it stays off while make rebuilds the frozen release-1.0 layout as the ECO's base.
export ROUTE_HOLD_REPAIR ?= 0
export ROUTE_HOLD_MARGIN = 12.5
ifeq ($(ROUTE_HOLD_REPAIR),1)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_hold.tcl
endif

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
