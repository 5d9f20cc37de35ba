# Release 1.2: a new layout of release 1.1's netlist by laypnr, in release 1.1's pin frame

R12_NETLIST ?= $(BUILD)/synth/wadmal_pse.v
R12_PIN_FRAME ?= $(LAYOUT_WORK)/results/asap7/wadmal_pse/eco/6_final.def
R12_CORES ?= 8
R12_VARIANT ?= r12
R12_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/$(R12_VARIANT)
R12_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/$(R12_VARIANT)
R12_CONFIG ?= flow/r12/config.mk
R12_EXTRA_SOURCES ?=
R12_PLACE_SOURCES ?= flow/resize.tcl
R12_CTS_SOURCES ?= flow/r12/clock_tree.tcl flow/r12/cts_repair.tcl
R12_SOURCES = $(R12_CONFIG) flow/r12/config.mk flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
  flow/pdn.tcl flow/r12/pin_frame.tcl flow/r12/place_hook.tcl flow/r12/spares.tcl flow/r12/scan_stitch.tcl \
  $(R12_EXTRA_SOURCES)

# The layout flow on release 1.1's netlist, as tools/layout.mk runs it for release 1.0
R12_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(R12_CONFIG)) \
  FLOW_VARIANT=$(R12_VARIANT) \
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

$(R12_RESULTS)/3_place.odb: $(R12_RESULTS)/3_3_place_gp.odb $(R12_PLACE_SOURCES)
	rm -f $(R12_RESULTS)/3_4_* $(R12_RESULTS)/3_5_* $(R12_RESULTS)/3_place.* $(R12_RESULTS)/[456]_*
	$(R12_FLOW) place

$(R12_RESULTS)/4_cts.odb: $(R12_RESULTS)/3_place.odb $(R12_CTS_SOURCES)
	rm -f $(R12_RESULTS)/[456]_*
	$(R12_FLOW) cts

$(R12_RESULTS)/5_1_grt.odb: $(R12_RESULTS)/4_cts.odb
	rm -f $(R12_RESULTS)/[56]_*
	$(R12_FLOW) grt

# Detailed routing starts only from a global route with no edge over its tracks and timing nearly met.
# Its hooks repair hold on the router's extraction and recover power (flow/r12/route_hook.tcl).
$(R12_RESULTS)/5_2_route.odb: $(R12_RESULTS)/5_1_grt.odb flow/route_hold.tcl flow/r12/route_hook.tcl \
  flow/r12/recover_power.tcl
	$(PYTHON) tools/route_gate.py --log $(R12_LOGS)/5_1_grt.log --metrics $(R12_LOGS)/5_1_grt.json \
	  --min-setup $(LAYOUT_ROUTE_MIN_SETUP) --min-hold $(LAYOUT_ROUTE_MIN_HOLD)
	rm -f $(R12_RESULTS)/5_2_* $(R12_RESULTS)/5_3_* $(R12_RESULTS)/5_4_* $(R12_RESULTS)/5_route.* $(R12_RESULTS)/6_*
	$(R12_FLOW) do-5_2_route

# Hold in both modes at FF and TT on the sign-off's extraction, as release 1.1's ECO repaired it:
# the router's hook times the flow's one set of constraints, which left scan inputs in shift under
# the margin. The delaying buffers' nets are then routed, and the rows filled.
R12_STEP = $(R12_FLOW) run RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(R12_RESULTS)/5_3_start.def: $(R12_RESULTS)/5_2_route.odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $(@:.def=.tcl)
	$(R12_STEP) RUN_SCRIPT=$(abspath $(@:.def=.tcl))

$(R12_RESULTS)/5_3_parasitics.spef: $(R12_RESULTS)/5_3_start.def
	printf '%s\n' \
	  'foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEF) $$::env(ADDITIONAL_LEFS)] { read_lef $$lef }' \
	  'read_def $$::env(ECO_DEF)' \
	  'set rc_file [open $$::env(PLATFORM_DIR)/setRC.tcl]' \
	  'set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $$rc_file]]' \
	  'foreach {line layer kilohms} $$vias { [[ord::get_db_tech] findLayer $$layer] setResistance [expr { $$kilohms * 1000 }] }' \
	  'define_process_corner -ext_model_index 0 X' \
	  'extract_parasitics -ext_model_file $$::env(RCX_RULES)' \
	  'write_spef $$::env(ECO_SPEF)' > $(@:.spef=.tcl)
	$(R12_STEP) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath $(@:.spef=.tcl)) \
	  ECO_DEF=$(abspath $<) ECO_SPEF=$(abspath $@)

$(R12_RESULTS)/5_3_hold.odb: $(R12_RESULTS)/5_2_route.odb $(R12_RESULTS)/5_3_parasitics.spef flow/eco/hold.tcl \
  constraints/func.sdc constraints/shift.sdc
	$(R12_STEP) RUN_SCRIPT=$(abspath flow/eco/hold.tcl) ECO_IN=$(abspath $<) \
	  ECO_SPEF=$(abspath $(R12_RESULTS)/5_3_parasitics.spef) ECO_OUT=$(abspath $@) \
	  ECO_OUT_NETS=$(abspath $(@:.odb=.nets))

# Where R12_SLEW_ECO names a script, a slew repair at SS on the same extraction follows, and the
# router takes both stages' nets
R12_SLEW_ECO ?=
R12_SLEW_MARGIN_PS ?= 20
R12_ROUTE_START = $(R12_RESULTS)/$(if $(R12_SLEW_ECO),5_3_slew,5_3_hold)

$(R12_RESULTS)/5_3_slew.odb: $(R12_RESULTS)/5_3_hold.odb $(R12_RESULTS)/5_3_parasitics.spef $(R12_SLEW_ECO) \
  constraints/func.sdc
	$(R12_STEP) RUN_SCRIPT=$(abspath $(R12_SLEW_ECO)) ECO_IN=$(abspath $<) \
	  ECO_SPEF=$(abspath $(R12_RESULTS)/5_3_parasitics.spef) ECO_OUT=$(abspath $@) \
	  ECO_IN_NETS=$(abspath $(R12_RESULTS)/5_3_hold.nets) ECO_OUT_NETS=$(abspath $(@:.odb=.nets)) \
	  ECO_SLEW_MARGIN_PS=$(R12_SLEW_MARGIN_PS)

$(R12_RESULTS)/5_4_route.odb: $(R12_ROUTE_START).odb flow/eco/route.tcl
	$(R12_STEP) RUN_SCRIPT=$(abspath flow/eco/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(R12_ROUTE_START).nets)"

$(R12_RESULTS)/5_route.odb: $(R12_RESULTS)/5_4_route.odb flow/eco/fill.tcl
	$(R12_STEP) RUN_SCRIPT=$(abspath flow/eco/fill.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@)
	cp $(R12_RESULTS)/5_1_grt.sdc $(R12_RESULTS)/5_route.sdc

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
