# Layout from the netlist to the merged GDS, run by laypnr

LAYOUT_NETLIST ?= build/base/synth/wadmal_pse.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_WORK ?= build/flow
LAYOUT_CORES ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/base
LAYOUT_SOURCES = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl \
  flow/pdn.tcl flow/scan_stitch.tcl
LAYOUT_PICTURE_DEF = $(LAYOUT_RESULTS)/6_final.def

# The flow runs laypnr in place of openroad, from the synthesis netlist, on at most 8 cores.
# Its own synthesis step is skipped (make -o) because the netlist is copied in as 1_2_yosys.v.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(LAYOUT_CORES) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan place place-def layout-checks floorplan-check layout-timing layout-picture
.PHONY: cts grt route final gds layout

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_3_place_gp.odb
place-def: $(LAYOUT_RESULTS)/3_3_place_gp.def $(LAYOUT_RESULTS)/2_floorplan.def

# Copy the netlist and the constraints in whenever their content differs, also from an older file
# named by LAYOUT_NETLIST or LAYOUT_SDC; an unchanged copy keeps its time and reruns nothing
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

.PHONY: FORCE
FORCE:

# Each stage of the flow saves its database under $(LAYOUT_RESULTS)
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_SOURCES)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) floorplan

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) 3_3_place_gp

# Each later stage starts from the database of the one before and drops those after it
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.def
gds: $(LAYOUT_RESULTS)/6_final.gds
layout: gds

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb flow/resize.tcl
	rm -f $(LAYOUT_RESULTS)/3_4_* $(LAYOUT_RESULTS)/3_5_* $(LAYOUT_RESULTS)/3_place.* $(LAYOUT_RESULTS)/[456]_*
	$(LAYOUT_FLOW) place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb flow/clock_tree.tcl flow/cts_repair.tcl
	rm -f $(LAYOUT_RESULTS)/[456]_*
	$(LAYOUT_FLOW) cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb
	rm -f $(LAYOUT_RESULTS)/[56]_*
	$(LAYOUT_FLOW) grt

# Detailed routing starts only from a global route with no edge over its tracks and timing nearly met:
# setup within the clock's setup uncertainty (28 ps) and hold met
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/base
LAYOUT_ROUTE_MIN_SETUP ?= -28
LAYOUT_ROUTE_MIN_HOLD ?= 0
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(PYTHON) tools/route_gate.py --log $(LAYOUT_LOGS)/5_1_grt.log --metrics $(LAYOUT_LOGS)/5_1_grt.json \
	  --min-setup $(LAYOUT_ROUTE_MIN_SETUP) --min-hold $(LAYOUT_ROUTE_MIN_HOLD)
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_FLOW) route

# The flow's final step also writes 6_final.def from laypnr's database, which signoff reads
$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/5_route.odb flow/final.tcl
	rm -f $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_FLOW) do-finish

# Stream from the flow's technology file, whose LEF paths count from the folder of 6_final.def
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def
	$(LAYOUT_FLOW) do-gds

# Write the placed DEF for signoff's early check, and the DEF at the start of placement
# laypnr reads its own database, openroad and signoff only the DEF.
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $@.tcl
	laypnr -exit $@.tcl

# Fail on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply
layout-checks: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath tools/layout_checks.tcl) RUN_LOG_NAME_STEM=layout_checks \
	  LAYOUT_CHECK_DB=3_3_place_gp.odb

# Timing of one stage's database in both modes, setup at SS and hold at FF, with the SRAM inputs
# that miss hold. Up to placement the clocks are ideal and one global route gives the congestion;
# from the tree on they are propagated, and the arrivals at registers, port registers and SRAMs are
# reported. The wires are those of the stage: placement, global routes or extraction.
LAYOUT_TIMING_DB ?= 3_3_place_gp.odb
LAYOUT_TIMING_CORNERS ?= slow fast
LAYOUT_TIMING = $(LAYOUT_WORK)/timing/$(basename $(LAYOUT_TIMING_DB))
LAYOUT_TIMING_TREE = $(if $(filter 1_% 2_% 3_%,$(LAYOUT_TIMING_DB)),0,1)
LAYOUT_TIMING_WIRES = $(if $(filter 1_% 2_% 3_% 4_%,$(LAYOUT_TIMING_DB)),placement,$(if $(filter 5_1_%,$(LAYOUT_TIMING_DB)),global_routing,extracted))
layout-timing: $(LAYOUT_RESULTS)/$(LAYOUT_TIMING_DB)
	mkdir -p $(LAYOUT_TIMING)
	for mode in func shift; do for corner in $(LAYOUT_TIMING_CORNERS); do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath tools/layout_timing.tcl) \
	    RUN_LOG_NAME_STEM=timing_$(basename $(LAYOUT_TIMING_DB))_$${mode}_$$corner \
	    LAYOUT_CHECK_DB=$(LAYOUT_TIMING_DB) LAYOUT_CORNER=$$corner \
	    LAYOUT_TIMING_SDC=$(abspath $(dir $(LAYOUT_SDC)))/$$mode.sdc \
	    LAYOUT_TIMING_OUT=$(abspath $(LAYOUT_TIMING))/$${mode}_$$corner \
	    LAYOUT_PARASITICS=$(LAYOUT_TIMING_WIRES) LAYOUT_TREE=$(LAYOUT_TIMING_TREE) \
	    LAYOUT_ROUTE=$$([ $$mode$$corner$(LAYOUT_TIMING_TREE) = funcslow0 ] && echo 1 || echo 0) || exit 1; \
	done; done
	grep -h -e '^Timing:' -e '^worst slack' -e '^tns' -e '^Clock ' -e 'GRT-0096\|Total overflow\|overflow' \
	  $(LAYOUT_WORK)/logs/asap7/wadmal_pse/base/timing_$(basename $(LAYOUT_TIMING_DB))_*.log

# Hold the placed layout and the settings to the floorplan and scan targets
floorplan-check: $(LAYOUT_RESULTS)/3_3_place_gp.def $(LAYOUT_RESULTS)/2_floorplan.def
	$(PYTHON) scripts/check_floorplan.py $< --start $(LAYOUT_RESULTS)/2_floorplan.def --config flow/config.mk

# Draw the placed layout with openroad, since laypnr draws no picture
# Cells show only at 1600 pixels, so the picture is drawn there and shrunk.
layout-picture: $(LAYOUT_PICTURE_DEF)
	printf '%s\n' \
	  'foreach lef $$::env(LAYOUT_LEFS) { read_lef $$lef }' \
	  'read_def $$::env(LAYOUT_DEF)' \
	  'save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	    $$::env(LAYOUT_PNG)' > $(LAYOUT_WORK)/picture.tcl
	LAYOUT_LEFS="$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(LAYOUT_WORK))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(LAYOUT_WORK)/picture.tcl
	magick $(LAYOUT_WORK)/layout_full.png -resize 800x -colors 32 doc/layout.png
