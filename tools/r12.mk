# Release 1.2: a new layout of release 1.1's netlist by laypnr, in release 1.1's pin frame

R12_NETLIST ?= $(BUILD)/synth/wadmal_pse.v
R12_PIN_FRAME ?= $(LAYOUT_WORK)/results/asap7/wadmal_pse/eco/6_final.def
R12_CORES ?= 8
R12_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/r12
R12_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/r12
R12_SOURCES = flow/r12/config.mk flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
  flow/pdn.tcl flow/r12/pin_frame.tcl flow/r12/place_hook.tcl flow/r12/spares.tcl flow/r12/scan_stitch.tcl

# The layout flow on release 1.1's netlist, as tools/layout.mk runs it for release 1.0
R12_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/r12/config.mk) \
  FLOW_VARIANT=r12 \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(R12_CORES) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(R12_NETLIST)) \
  PIN_FRAME_DEF=$(abspath $(R12_PIN_FRAME)) \
  -o $(abspath $(R12_RESULTS))/1_2_yosys.v \
  -o $(abspath $(R12_RESULTS))/1_2_yosys.sdc

.PHONY: r12-floorplan r12-place-gp r12-place r12-cts r12-grt r12-route r12-final r12-layout r12-timing

r12-floorplan: $(R12_RESULTS)/2_floorplan.odb
r12-place-gp: $(R12_RESULTS)/3_3_place_gp.def
r12-place: $(R12_RESULTS)/3_place.odb
r12-cts: $(R12_RESULTS)/4_cts.odb
r12-grt: $(R12_RESULTS)/5_1_grt.odb
r12-route: $(R12_RESULTS)/5_route.odb
r12-final: $(R12_RESULTS)/6_final.def
r12-layout: $(R12_RESULTS)/6_final.gds

$(R12_RESULTS)/1_2_yosys.v: $(R12_NETLIST) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(R12_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# Each stage saves its database and drops those after it
# The pin frame is release 1.1's routed layout, which make builds first
$(R12_RESULTS)/2_floorplan.odb: $(R12_RESULTS)/1_2_yosys.v $(R12_RESULTS)/1_2_yosys.sdc $(R12_SOURCES) $(R12_PIN_FRAME)
	rm -f $(R12_RESULTS)/1_synth.* $(R12_RESULTS)/2_* $(R12_RESULTS)/3_*
	$(R12_FLOW) floorplan

$(R12_RESULTS)/3_3_place_gp.odb: $(R12_RESULTS)/2_floorplan.odb
	rm -f $(R12_RESULTS)/3_*
	$(R12_FLOW) 3_3_place_gp

$(R12_RESULTS)/3_place.odb: $(R12_RESULTS)/3_3_place_gp.odb flow/resize.tcl
	rm -f $(R12_RESULTS)/3_4_* $(R12_RESULTS)/3_5_* $(R12_RESULTS)/3_place.* $(R12_RESULTS)/[456]_*
	$(R12_FLOW) place

$(R12_RESULTS)/4_cts.odb: $(R12_RESULTS)/3_place.odb flow/r12/clock_tree.tcl flow/r12/cts_repair.tcl
	rm -f $(R12_RESULTS)/[456]_*
	$(R12_FLOW) cts

$(R12_RESULTS)/5_1_grt.odb: $(R12_RESULTS)/4_cts.odb
	rm -f $(R12_RESULTS)/[56]_*
	$(R12_FLOW) grt

# Detailed routing starts only from a global route with no edge over its tracks and timing nearly met
$(R12_RESULTS)/5_route.odb: $(R12_RESULTS)/5_1_grt.odb flow/route_hold.tcl flow/r12/route_hook.tcl flow/r12/recover_power.tcl
	$(PYTHON) tools/route_gate.py --log $(R12_LOGS)/5_1_grt.log --metrics $(R12_LOGS)/5_1_grt.json \
	  --min-setup $(LAYOUT_ROUTE_MIN_SETUP) --min-hold $(LAYOUT_ROUTE_MIN_HOLD)
	rm -f $(R12_RESULTS)/5_2_* $(R12_RESULTS)/5_3_* $(R12_RESULTS)/5_route.* $(R12_RESULTS)/6_*
	$(R12_FLOW) route

$(R12_RESULTS)/6_final.def: $(R12_RESULTS)/5_route.odb flow/final.tcl
	rm -f $(R12_RESULTS)/6_*
	$(R12_FLOW) do-finish

$(R12_RESULTS)/6_final.gds: $(R12_RESULTS)/6_final.def
	$(R12_FLOW) do-gds

$(R12_RESULTS)/%.def: $(R12_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $@.tcl
	laypnr -exit $@.tcl

# Timing of one stage's database, as layout-timing does for release 1.0
r12-timing:
	$(MAKE) --no-print-directory layout-timing LAYOUT_RESULTS=$(R12_RESULTS) \
	  LAYOUT_FLOW='$(R12_FLOW)' LAYOUT_TIMING=$(LAYOUT_WORK)/timing_r12/$(basename $(LAYOUT_TIMING_DB))
