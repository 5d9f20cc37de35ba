# Release 1.3: the HOLD control wired into release 1.2's spare cells, metal only, by laypnr

R13_BASE ?= $(R12_RESULTS)
R13_CORES ?= 8
R13_FIX_HOLD_PS ?= 11
R13_TOP_LAYER ?= M5
R13_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/r13
R13_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/r13
R13_PLAN = $(BUILD)/r13/plan

# The flow's own steps on release 1.2's settings, in a variant of their own
R13_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/r12/config.mk) \
  FLOW_VARIANT=r13 \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(R13_CORES) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(R12_NETLIST)) \
  PIN_FRAME_DEF=$(abspath $(R12_PIN_FRAME))
R13_STEP = $(R13_FLOW) run RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: r13-start r13-plan r13-edit r13-route r13-timing r13-layout

r13-start: $(R13_RESULTS)/0_start.def
r13-plan: $(R13_PLAN)/edit.tcl
r13-edit: $(R13_RESULTS)/1_edit.odb
r13-route: $(R13_RESULTS)/2_route.odb
r13-layout: $(R13_RESULTS)/6_final.gds

# Release 1.2's routed and filled database, before its final report
$(R13_RESULTS)/0_start.odb: $(R13_BASE)/5_route.odb
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(R13_RESULTS)/0_start.def: $(R13_RESULTS)/0_start.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) $(abspath $(@:.def=.v)) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(R13_RESULTS)/0_start.v: $(R13_RESULTS)/0_start.def

# Map the patch onto the spares and write the pin moves
$(R13_PLAN)/edit.tcl: $(R13_RESULTS)/0_start.def flow/r13/patch.py flow/eco/netlist.py flow/eco/plan.py \
  signoff/wadmal_pse_r13.toml
	mkdir -p $(@D)
	$(PYTHON) flow/r13/patch.py --netlist $(R13_RESULTS)/0_start.v --def $< --out $(@D) \
	  --config signoff/wadmal_pse_r13.toml

$(R13_PLAN)/changed.nets: $(R13_PLAN)/edit.tcl

# Move the pins; no cell is added, removed, moved or resized
$(R13_RESULTS)/1_edit.odb: $(R13_RESULTS)/0_start.odb $(R13_PLAN)/edit.tcl flow/r13/edit.tcl
	$(R13_STEP) RUN_SCRIPT=$(abspath flow/r13/edit.tcl) ECO_IN=$(abspath $<) \
	  ECO_EDITS=$(abspath $(R13_PLAN)/edit.tcl) ECO_OUT=$(abspath $@) ECO_VERILOG=$(abspath $(@:.odb=.v))

# Route again only the nets whose pins changed
$(R13_RESULTS)/2_route.odb: $(R13_RESULTS)/1_edit.odb $(R13_PLAN)/changed.nets flow/r13/route.tcl
	$(R13_STEP) RUN_SCRIPT=$(abspath flow/r13/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(R13_PLAN)/changed.nets)" ECO_TOP_LAYER=$(R13_TOP_LAYER)

# Extract each routed step as the sign-off does, with the open extractor, and time it in both modes
# at each corner, one corner a session (2_route.slow.log and so on)
.SECONDEXPANSION:
$(R13_RESULTS)/%_route.def: $(R13_RESULTS)/%_route.odb
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(R13_RESULTS)/%_route.spef: $(R13_RESULTS)/%_route.def
	printf '%s\n' \
	  'foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEF) $$::env(ADDITIONAL_LEFS)] { read_lef $$lef }' \
	  'read_def $$::env(ECO_DEF)' \
	  'set rc_file [open $$::env(PLATFORM_DIR)/setRC.tcl]' \
	  'set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $$rc_file]]' \
	  'foreach {line layer kilohms} $$vias { [[ord::get_db_tech] findLayer $$layer] setResistance [expr { $$kilohms * 1000 }] }' \
	  'define_process_corner -ext_model_index 0 X' \
	  'extract_parasitics -ext_model_file $$::env(RCX_RULES)' \
	  'write_spef $$::env(ECO_SPEF)' > $(@:.spef=.tcl)
	$(R13_STEP) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath $(@:.spef=.tcl)) \
	  ECO_DEF=$(abspath $<) ECO_SPEF=$(abspath $@)

$(R13_RESULTS)/%.log: $(R13_RESULTS)/$$(basename $$*).spef flow/r13/timing.tcl constraints/func.sdc constraints/shift.sdc \
  $(R13_PLAN)/plan.json
	set -o pipefail; $(R13_STEP) RUN_SCRIPT=$(abspath flow/r13/timing.tcl) ECO_CORNER=$(subst .,,$(suffix $*)) \
	  HOLD_SLACK_MARGIN=$(R13_FIX_HOLD_PS) \
	  ECO_IN=$(abspath $(R13_RESULTS)/$(basename $*).odb) ECO_SPEF=$(abspath $<) \
	  ECO_FLOPS="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["flops"].values()))' $(R13_PLAN)/plan.json)" \
	  2>&1 | tee $@.tmp
	mv $@.tmp $@

R13_CORNERS = slow fast typical
r13-timing: $(foreach corner,$(R13_CORNERS),$(R13_RESULTS)/2_route.$(corner).log)
	@grep -h -e '^Timing' -e '^Patch' -e '^Hold under' $^

# Hold repair: a spare buffer ahead of each endpoint that the routed ECO left under the margin at
# FF or TT, its nets routed in turn. The margin is 1 ps over the sign-off's target of 10 ps, since
# laypnr reads the clk input ports' hold up to 0.75 ps higher than the sign-off: it picks another
# register as the port budgets' reference pin (runs/hold-offset-1.rst, make measure-hold-offset).
$(R13_PLAN)/fix/edit.tcl: $(R13_RESULTS)/2_route.def $(R13_RESULTS)/2_route.fast.log $(R13_RESULTS)/2_route.typical.log \
  flow/r13/hold_fix.py
	$(PYTHON) flow/r13/hold_fix.py --netlist $(R13_RESULTS)/1_edit.v --def $< --plan $(R13_PLAN)/plan.json \
	  --margin-ps $(R13_FIX_HOLD_PS) --out $(@D) $(R13_RESULTS)/2_route.fast.log $(R13_RESULTS)/2_route.typical.log

$(R13_RESULTS)/3_fix.odb: $(R13_RESULTS)/2_route.odb $(R13_PLAN)/fix/edit.tcl flow/r13/edit.tcl
	$(R13_STEP) RUN_SCRIPT=$(abspath flow/r13/edit.tcl) ECO_IN=$(abspath $<) \
	  ECO_EDITS=$(abspath $(R13_PLAN)/fix/edit.tcl) ECO_OUT=$(abspath $@) ECO_VERILOG=$(abspath $(@:.odb=.v))

$(R13_RESULTS)/3_route.odb: $(R13_RESULTS)/3_fix.odb flow/r13/route.tcl
	$(R13_STEP) RUN_SCRIPT=$(abspath flow/r13/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(R13_PLAN)/fix/changed.nets)" ECO_TOP_LAYER=$(R13_TOP_LAYER)

# The ECO's margins: setup at SS over the sign-off's least target, hold over the flow's margin
R13_MIN_SETUP_PS ?= 19
R13_MIN_HOLD_PS ?= 10
R13_TIMING_LOGS = $(foreach corner,$(R13_CORNERS),$(R13_RESULTS)/3_route.$(corner).log)

# Only a layout whose timing logs pass goes on to the flow's final report and GDS
$(R13_RESULTS)/5_route.odb: $(R13_RESULTS)/3_route.odb $(R13_TIMING_LOGS) flow/r13/check_timing.py
	$(PYTHON) flow/r13/check_timing.py $(R13_TIMING_LOGS) --min-setup-ps $(R13_MIN_SETUP_PS) \
	  --min-hold-ps $(R13_MIN_HOLD_PS)
	cp $(R13_BASE)/5_route.sdc $(R13_RESULTS)/5_route.sdc
	cp $< $@

$(R13_RESULTS)/6_final.def: $(R13_RESULTS)/5_route.odb flow/final.tcl
	rm -f $(R13_RESULTS)/6_*
	$(R13_FLOW) do-finish

$(R13_RESULTS)/6_final.gds: $(R13_RESULTS)/6_final.def
	$(R13_FLOW) do-gds

# Pictures of the ECO's layout, drawn by openroad on exactly the die, with the used spares marked
R13_PICTURE = $(BUILD)/r13/layout_full.png
.PHONY: r13-pictures
r13-pictures: $(R13_RESULTS)/6_final.def $(R13_PLAN)/plan.json flow/r13/spares_picture.py
	printf '%s\n' \
	  'foreach lef $$::env(LAYOUT_LEFS) { read_lef $$lef }' \
	  'read_def $$::env(LAYOUT_DEF)' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'set area [lmap value [list [$$die xMin] [$$die yMin] [$$die xMax] [$$die yMax]] { ord::dbu_to_microns $$value }]' \
	  'save_image -area $$area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	    $$::env(LAYOUT_PNG)' > $(BUILD)/r13/picture.tcl
	LAYOUT_LEFS="$$($(R13_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(R13_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(BUILD)/r13/picture.tcl
	magick $(R13_PICTURE) -resize 800x -colors 32 doc/layout.png
	$(PYTHON) flow/r13/spares_picture.py --plan $(R13_PLAN)/plan.json --plan $(R13_PLAN)/fix/plan.json --def $< \
	  --image $(R13_PICTURE) --out doc/layout-spares.png

# The ECO's figures for its run record: changed layers against release 1.2's routed layout, which
# must keep V7 to M9, and the tables of spares, repairs and chains
.PHONY: r13-report
r13-report: $(R13_RESULTS)/6_final.def $(R13_PLAN)/plan.json flow/r13/layers.py flow/r13/report.py
	$(PYTHON) flow/r13/layers.py $(R13_BASE)/6_final.def $< --unchanged V7,M8,V8,M9 --json $(BUILD)/r13/layers.json
	$(PYTHON) flow/r13/report.py --plan $(R13_PLAN)/plan.json --repairs $(R13_PLAN)/fix/repairs.json \
	  --layers $(BUILD)/r13/layers.json --out $(BUILD)/r13/eco_tables.rst

# The ECO's pin moves on release 1.2's globally placed database, which CI builds, and the proof of
# the edited netlist against release 1.3's RTL. The placed database has the spares and the scan
# chains but no clock tree, hold buffers or wires, so patch.py meets the netlist that the routed
# database had before those steps.
R13_PLACED = $(BUILD)/r13/placed
R13_PLACED_DB = $(R12_RESULTS)/3_3_place_gp.odb
R13_RENAME = tools/eqcheck/rename_registers.py
R13_PLACED_SYNTH = $(BUILD)/r13/synth

.PHONY: r13-placed-edit equiv-r13-placed

r13-placed-edit: $(R13_PLACED)/1_edit.v

$(R13_PLACED)/0_start.def: $(R13_PLACED_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) $(abspath $(@:.def=.v)) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(R13_PLACED)/plan/edit.tcl: $(R13_PLACED)/0_start.def flow/r13/patch.py flow/eco/netlist.py flow/eco/plan.py
	mkdir -p $(@D)
	$(PYTHON) flow/r13/patch.py --netlist $(R13_PLACED)/0_start.v --def $< --out $(@D)

$(R13_PLACED)/1_edit.v: $(R13_PLACED_DB) $(R13_PLACED)/plan/edit.tcl flow/r13/edit.tcl
	rm -f $@
	set -o pipefail; ECO_IN=$(abspath $<) ECO_EDITS=$(abspath $(R13_PLACED)/plan/edit.tcl) \
	  ECO_OUT=$(abspath $(@:.v=.odb)) ECO_VERILOG=$(abspath $@) \
	  laypnr -threads 1 -exit flow/r13/edit.tcl 2>&1 | tee $(@:.v=.log)

# eqcheck pairs registers by name, so the proof reads a copy in which the four spare flops take
# the names that the copy's synthesis gives their registers
$(R13_PLACED)/names/wadmal_pse.v: $(R13_PLACED)/1_edit.v $(R13_PLACED_SYNTH)/wadmal_pse.v
	@test -f $(R13_RENAME) || { echo "equiv-r13-placed: $(R13_RENAME) is missing"; exit 1; }
	mkdir -p $(@D)
	$(PYTHON) $(R13_RENAME) $< $@ --plan $(R13_PLACED)/plan/plan.json --reference $(R13_PLACED_SYNTH)/wadmal_pse.v

equiv-r13-placed: $(R13_PLACED)/names/wadmal_pse.v $(R13_SRC)/files.f
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$< EQ_NAME=r13_placed EQ_SCAN=1 \
	  EQ_HINTS=$(R13_PLACED_SYNTH)/hints EQ_FILE_LIST=$(R13_SRC)/files.f
