# Release 1.4: the admit term and ID wired into release 1.3's spare cells, metal only, by laypnr

R14_BASE ?= $(R13_RESULTS)
R14_CORES ?= 8
R14_FIX_HOLD_PS ?= 11
R14_TOP_LAYER ?= M5
R14_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/r14
R14_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/r14
R14_PLAN = $(BUILD)/r14/plan

# The flow's own steps on release 1.2's settings, in a variant of their own
R14_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/r12/config.mk) \
  FLOW_VARIANT=r14 \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(R14_CORES) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(R12_NETLIST)) \
  PIN_FRAME_DEF=$(abspath $(R12_PIN_FRAME))
R14_STEP = $(R14_FLOW) run RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: r14-start r14-plan r14-edit r14-route r14-timing r14-layout

r14-start: $(R14_RESULTS)/0_start.def
r14-plan: $(R14_PLAN)/edit.tcl
r14-edit: $(R14_RESULTS)/1_edit.odb
r14-route: $(R14_RESULTS)/2_route.odb
r14-layout: $(R14_RESULTS)/6_final.gds

# Release 1.3's routed database, held to its checksum
$(R14_RESULTS)/0_start.odb: $(R14_BASE)/5_route.odb
	grep -v '^#' eco/release-1.3.sha256 | sha256sum --strict -c -
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(R14_RESULTS)/0_start.def: $(R14_RESULTS)/0_start.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) $(abspath $(@:.def=.v)) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(R14_RESULTS)/0_start.v: $(R14_RESULTS)/0_start.def

# Map the change onto the free spares and write the pin moves
$(R14_PLAN)/edit.tcl: $(R14_RESULTS)/0_start.def flow/r14/patch.py flow/r13/patch.py flow/eco/netlist.py flow/eco/plan.py
	mkdir -p $(@D)
	$(PYTHON) flow/r14/patch.py --netlist $(R14_RESULTS)/0_start.v --def $< --out $(@D)

$(R14_PLAN)/changed.nets: $(R14_PLAN)/edit.tcl

# Move the pins; no cell is added, removed, moved or resized
$(R14_RESULTS)/1_edit.odb: $(R14_RESULTS)/0_start.odb $(R14_PLAN)/edit.tcl flow/r13/edit.tcl
	$(R14_STEP) RUN_SCRIPT=$(abspath flow/r13/edit.tcl) ECO_IN=$(abspath $<) \
	  ECO_EDITS=$(abspath $(R14_PLAN)/edit.tcl) ECO_OUT=$(abspath $@) ECO_VERILOG=$(abspath $(@:.odb=.v))

# Route again only the nets whose pins changed
$(R14_RESULTS)/2_route.odb: $(R14_RESULTS)/1_edit.odb $(R14_PLAN)/changed.nets flow/r13/route.tcl
	$(R14_STEP) RUN_SCRIPT=$(abspath flow/r13/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(R14_PLAN)/changed.nets)" ECO_TOP_LAYER=$(R14_TOP_LAYER)

# Extract each routed step as the sign-off does, with the open extractor, and time it in both modes
# at each corner, one corner a session (2_route.slow.log and so on)
$(R14_RESULTS)/%_route.def: $(R14_RESULTS)/%_route.odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(R14_RESULTS)/%_route.spef: $(R14_RESULTS)/%_route.def
	printf '%s\n' \
	  'foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEF) $$::env(ADDITIONAL_LEFS)] { read_lef $$lef }' \
	  'read_def $$::env(ECO_DEF)' \
	  'set rc_file [open $$::env(PLATFORM_DIR)/setRC.tcl]' \
	  'set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $$rc_file]]' \
	  'foreach {line layer kilohms} $$vias { [[ord::get_db_tech] findLayer $$layer] setResistance [expr { $$kilohms * 1000 }] }' \
	  'define_process_corner -ext_model_index 0 X' \
	  'extract_parasitics -ext_model_file $$::env(RCX_RULES)' \
	  'write_spef $$::env(ECO_SPEF)' > $(@:.spef=.tcl)
	$(R14_STEP) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath $(@:.spef=.tcl)) \
	  ECO_DEF=$(abspath $<) ECO_SPEF=$(abspath $@)

$(R14_RESULTS)/%.log: $(R14_RESULTS)/$$(basename $$*).spef flow/r13/timing.tcl constraints/func.sdc constraints/shift.sdc \
  $(R14_PLAN)/plan.json
	set -o pipefail; $(R14_STEP) RUN_SCRIPT=$(abspath flow/r13/timing.tcl) ECO_CORNER=$(subst .,,$(suffix $*)) \
	  HOLD_SLACK_MARGIN=$(R14_FIX_HOLD_PS) \
	  ECO_IN=$(abspath $(R14_RESULTS)/$(basename $*).odb) ECO_SPEF=$(abspath $<) ECO_FLOPS="" \
	  2>&1 | tee $@.tmp
	mv $@.tmp $@

R14_CORNERS = slow fast typical
r14-timing: $(foreach corner,$(R14_CORNERS),$(R14_RESULTS)/2_route.$(corner).log)
	@grep -h -e '^Timing' -e '^Patch' -e '^Hold under' $^

# Hold repair: a spare buffer ahead of each endpoint that the routed ECO left under the margin at
# FF or TT, its nets routed in turn (the margin's reason is in the release 1.3 part above)
$(R14_PLAN)/fix/edit.tcl: $(R14_RESULTS)/2_route.def $(R14_RESULTS)/2_route.fast.log $(R14_RESULTS)/2_route.typical.log \
  flow/r13/hold_fix.py
	$(PYTHON) flow/r13/hold_fix.py --netlist $(R14_RESULTS)/1_edit.v --def $< --plan $(R14_PLAN)/plan.json \
	  --margin-ps $(R14_FIX_HOLD_PS) --prefix eco_r14_hold_fix_ --out $(@D) \
	  $(R14_RESULTS)/2_route.fast.log $(R14_RESULTS)/2_route.typical.log

$(R14_RESULTS)/3_fix.odb: $(R14_RESULTS)/2_route.odb $(R14_PLAN)/fix/edit.tcl flow/r13/edit.tcl
	$(R14_STEP) RUN_SCRIPT=$(abspath flow/r13/edit.tcl) ECO_IN=$(abspath $<) \
	  ECO_EDITS=$(abspath $(R14_PLAN)/fix/edit.tcl) ECO_OUT=$(abspath $@) ECO_VERILOG=$(abspath $(@:.odb=.v))

$(R14_RESULTS)/3_route.odb: $(R14_RESULTS)/3_fix.odb flow/r13/route.tcl
	$(R14_STEP) RUN_SCRIPT=$(abspath flow/r13/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(R14_PLAN)/fix/changed.nets)" ECO_TOP_LAYER=$(R14_TOP_LAYER)

# The ECO's margins: setup at SS over the sign-off's least target, hold over the flow's margin
R14_MIN_SETUP_PS ?= 19
R14_MIN_HOLD_PS ?= 10
R14_TIMING_LOGS = $(foreach corner,$(R14_CORNERS),$(R14_RESULTS)/3_route.$(corner).log)

# Only a layout whose timing logs pass goes on to the flow's final report and GDS
$(R14_RESULTS)/5_route.odb: $(R14_RESULTS)/3_route.odb $(R14_TIMING_LOGS) flow/r13/check_timing.py
	$(PYTHON) flow/r13/check_timing.py $(R14_TIMING_LOGS) --min-setup-ps $(R14_MIN_SETUP_PS) \
	  --min-hold-ps $(R14_MIN_HOLD_PS)
	cp $(R14_BASE)/5_route.sdc $(R14_RESULTS)/5_route.sdc
	cp $< $@

$(R14_RESULTS)/6_final.def: $(R14_RESULTS)/5_route.odb flow/final.tcl
	rm -f $(R14_RESULTS)/6_*
	$(R14_FLOW) do-finish

$(R14_RESULTS)/6_final.gds: $(R14_RESULTS)/6_final.def
	$(R14_FLOW) do-gds

# Pictures of the ECO's layout, drawn by openroad on exactly the die, with the used spares marked
R14_PICTURE = $(BUILD)/r14/layout_full.png
.PHONY: r14-pictures
r14-pictures: $(R14_RESULTS)/6_final.def $(R14_PLAN)/plan.json flow/r13/spares_picture.py
	printf '%s\n' \
	  'foreach lef $$::env(LAYOUT_LEFS) { read_lef $$lef }' \
	  'read_def $$::env(LAYOUT_DEF)' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'set area [lmap value [list [$$die xMin] [$$die yMin] [$$die xMax] [$$die yMax]] { ord::dbu_to_microns $$value }]' \
	  'save_image -area $$area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	    $$::env(LAYOUT_PNG)' > $(BUILD)/r14/picture.tcl
	LAYOUT_LEFS="$$($(R14_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(R14_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(BUILD)/r14/picture.tcl
	magick $(R14_PICTURE) -resize 800x -colors 32 doc/layout.png
	$(PYTHON) flow/r13/spares_picture.py --plan $(R14_PLAN)/plan.json --plan $(R14_PLAN)/fix/plan.json --def $< \
	  --image $(R14_PICTURE) --out doc/layout-spares-r14.png

# The ECO's figures for its run record: changed layers against release 1.3's final layout, which
# must keep V7 to M9, and the tables of spares, repairs and chains
.PHONY: r14-report
r14-report: $(R14_RESULTS)/6_final.def $(R14_PLAN)/plan.json flow/r13/layers.py flow/r14/report.py
	$(PYTHON) flow/r13/layers.py $(R14_BASE)/6_final.def $< --unchanged V7,M8,V8,M9 --json $(BUILD)/r14/layers.json
	$(PYTHON) flow/r14/report.py --plan $(R14_PLAN)/plan.json --repairs $(R14_PLAN)/fix/repairs.json \
	  --layers $(BUILD)/r14/layers.json --out $(BUILD)/r14/eco_tables.rst

# The ECO's pin moves on release 1.2's globally placed database after release 1.3's, which CI
# builds, and the proof of the edited netlist against release 1.4's RTL, as for release 1.3
# (tools/r13.mk). The four spare flops of release 1.3 take their registers' names for the proof.
R14_PLACED = $(BUILD)/r14/placed
R14_PLACED_START = $(R13_PLACED)/1_edit.odb
R14_PLACED_SYNTH = $(BUILD)/r14/synth

.PHONY: r14-placed-edit equiv-r14-placed

r14-placed-edit: $(R14_PLACED)/1_edit.v

$(R13_PLACED)/1_edit.odb: $(R13_PLACED)/1_edit.v

$(R14_PLACED)/0_start.def: $(R14_PLACED_START)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) $(abspath $(@:.def=.v)) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(R14_PLACED)/plan/edit.tcl: $(R14_PLACED)/0_start.def flow/r14/patch.py flow/r13/patch.py flow/eco/netlist.py flow/eco/plan.py
	mkdir -p $(@D)
	$(PYTHON) flow/r14/patch.py --netlist $(R14_PLACED)/0_start.v --def $< --out $(@D)

$(R14_PLACED)/1_edit.v: $(R14_PLACED_START) $(R14_PLACED)/plan/edit.tcl flow/r13/edit.tcl
	rm -f $@
	set -o pipefail; ECO_IN=$(abspath $<) ECO_EDITS=$(abspath $(R14_PLACED)/plan/edit.tcl) \
	  ECO_OUT=$(abspath $(@:.v=.odb)) ECO_VERILOG=$(abspath $@) \
	  laypnr -threads 1 -exit flow/r13/edit.tcl 2>&1 | tee $(@:.v=.log)

$(R14_PLACED)/names/wadmal_pse.v: $(R14_PLACED)/1_edit.v $(R14_PLACED_SYNTH)/wadmal_pse.v
	@test -f $(R13_RENAME) || { echo "equiv-r14-placed: $(R13_RENAME) is missing"; exit 1; }
	mkdir -p $(@D)
	$(PYTHON) $(R13_RENAME) $< $@ --plan $(R13_PLACED)/plan/plan.json --reference $(R14_PLACED_SYNTH)/wadmal_pse.v

equiv-r14-placed: $(R14_PLACED)/names/wadmal_pse.v $(R14_SRC)/files.f
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$< EQ_NAME=r14_placed EQ_SCAN=1 \
	  EQ_HINTS=$(R14_PLACED_SYNTH)/hints EQ_FILE_LIST=$(R14_SRC)/files.f
