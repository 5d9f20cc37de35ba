# Layout through global placement, run by laypnr

LAYOUT_NETLIST ?= build/synth/wadmal_pse.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_WORK ?= build/flow
LAYOUT_CORES ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/base
LAYOUT_SOURCES = flow/config.mk $(wildcard flow/*.tcl)
LAYOUT_PICTURE_DEF = $(LAYOUT_RESULTS)/3_3_place_gp.def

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

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_3_place_gp.odb
place-def: $(LAYOUT_RESULTS)/3_3_place_gp.def $(LAYOUT_RESULTS)/2_floorplan.def

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $< $@

# Each stage of the flow saves its database under $(LAYOUT_RESULTS)
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_SOURCES)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) floorplan

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) 3_3_place_gp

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

# Placed timing: setup at SS and hold at FF in both modes, with the congestion of one global route
LAYOUT_TIMING = $(LAYOUT_WORK)/timing
layout-timing: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	mkdir -p $(LAYOUT_TIMING)
	for mode in func shift; do for corner in slow fast; do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath tools/layout_timing.tcl) RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    LAYOUT_CHECK_DB=3_3_place_gp.odb LAYOUT_CORNER=$$corner \
	    LAYOUT_TIMING_SDC=$(abspath constraints)/$$mode.sdc \
	    LAYOUT_TIMING_OUT=$(abspath $(LAYOUT_TIMING))/$${mode}_$$corner \
	    LAYOUT_ROUTE=$$([ $$mode$$corner = funcslow ] && echo 1 || echo 0) || exit 1; \
	done; done
	grep -h -e '^Timing:' -e '^worst slack' -e '^tns' -e 'GRT-0096\|Total overflow\|overflow' \
	  $(LAYOUT_WORK)/logs/asap7/wadmal_pse/base/timing_*.log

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
