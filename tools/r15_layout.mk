# Release 1.5: release 1.5's RTL synthesized and laid out by laypnr in release 1.4's pin frame

R15_SYNTH_DIR := $(BUILD)/r15/synth
R15_NETLIST ?= $(R15_SYNTH_DIR)/wadmal_pse.v
R15_VARIANT ?= r15
R15_CORES ?= 8
R15_PIN_FRAME ?= $(LAYOUT_WORK)/results/asap7/wadmal_pse/r14/6_final.def
R15_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/$(R15_VARIANT)
R15_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/$(R15_VARIANT)

R15_SYNTH_SOURCES = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' -e '^[[:space:]]*//' rtl/files.f 2>/dev/null)

.PHONY: r15-synth

# Netlist of rtl/ at SS for the functional clock
r15-synth: $(R15_SYNTH_DIR)/wadmal_pse.v

$(R15_SYNTH_DIR)/wadmal_pse.v: tools/synth.tcl constraints/func.sdc rtl/files.f $(R15_SYNTH_SOURCES)
	@test -n "$(R15_SYNTH_SOURCES)" || { echo "r15-synth: rtl/files.f lists no sources"; exit 1; }
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; start=$$(date +%s); \
	gatesyn tools/synth.tcl out=$(@D) files=rtl/files.f threads=$(SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log; \
	echo "r15-synth: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/synth.log
	@grep -h -e 'FLOW-040' -e 'PROOF-001' $(@D)/synth.log
	@echo "r15-synth: worst slack by ideal clocks $$(awk '/worst slack/ {print $$3}' $(@D)/results.txt) ps"

# Stages of the layout, each through release 1.2's rules with release 1.5's settings, for example
#   make r15-cts
# Release 1.3's ECO keeps release 1.2's layout as its start, so that the pin frame's own rules
# (release 1.4's layout, an ECO of release 1.3's) do not turn back onto release 1.5's stages.
R15_STAGE_VARS = R12_VARIANT=$(R15_VARIANT) R12_NETLIST=$(R15_NETLIST) R12_PIN_FRAME=$(R15_PIN_FRAME) \
  R12_CONFIG=flow/r15/config.mk R12_CORES=$(R15_CORES) R12_PLACE_SOURCES="flow/resize.tcl flow/r15/resize.tcl" \
  R12_CTS_SOURCES="flow/r15/clock_tree.tcl flow/r15/gate_shares.txt flow/r15/cts_repair.tcl flow/r12/cts_repair.tcl" \
  R12_EXTRA_SOURCES=flow/r15/config.mk R12_SLEW_ECO=flow/eco/slew.tcl \
  R13_BASE=$(LAYOUT_WORK)/results/asap7/wadmal_pse/r12

.PHONY: r15-floorplan r15-place-gp r15-place r15-cts r15-grt r15-route r15-final r15-layout r15-timing
r15-floorplan r15-place-gp r15-place r15-cts r15-grt r15-route r15-final r15-layout r15-timing: r15-%:
	$(MAKE) --no-print-directory r12-$* $(R15_STAGE_VARS)

# Pictures of the layout, drawn by openroad on exactly the die: the whole layout, and the clock
# cluster with the trunks below it over the cells and macros
R15_PICTURE = $(BUILD)/r15/layout_full.png
R15_CLOCK_PICTURE = $(BUILD)/r15/layout_clock.png
.PHONY: r15-pictures
r15-pictures: $(R15_RESULTS)/6_final.def scripts/clock_picture.py
	mkdir -p $(BUILD)/r15
	for picture in full clock; do \
	  if [ $$picture = full ]; then hidden=''; else hidden='-display_option {Nets/Signal false}'; fi; \
	  printf '%s\n' \
	    'foreach lef $$::env(LAYOUT_LEFS) { read_lef $$lef }' \
	    'read_def $$::env(LAYOUT_DEF)' \
	    'set die [[ord::get_db_block] getDieArea]' \
	    'set area [lmap value [list [$$die xMin] [$$die yMin] [$$die xMax] [$$die yMax]] { ord::dbu_to_microns $$value }]' \
	    "save_image -area \$$area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
	      $$hidden \$$::env(LAYOUT_PNG)" > $(BUILD)/r15/picture_$$picture.tcl; \
	  LAYOUT_LEFS="$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/r15/config.mk) \
	    print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	  LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(BUILD))/r15/layout_$$picture.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(BUILD)/r15/picture_$$picture.tcl || exit 1; \
	done
	magick $(R15_PICTURE) -resize 800x -colors 32 doc/layout.png
	$(PYTHON) scripts/clock_picture.py --def $< --image $(R15_CLOCK_PICTURE) --out $(BUILD)/r15/layout_cluster.png
	magick $(BUILD)/r15/layout_cluster.png -resize 800x -colors 64 doc/layout-clock-r15.png

# Register clock slews after the tree stage, by the clock gate above each leaf
# (scripts/clock_leaf_slews.tcl, in laypnr, which reads its own databases)
.PHONY: r15-leaf-slews
r15-leaf-slews:
	test -s $(R15_RESULTS)/4_1_cts.odb
	mkdir -p $(BUILD)/r15
	set -o pipefail; LEAF_ODB=$(R15_RESULTS)/4_1_cts.odb LEAF_SDC=$(R15_RESULTS)/4_cts.sdc \
	  laypnr -threads 2 -exit -no_init scripts/clock_leaf_slews.tcl 2>&1 | tee $(BUILD)/r15/leaf_slews_$(R15_VARIANT).log \
	  | grep -e '^clock_leaf_slews' -e '^  '

# Tree-stage trials on one placement. For each span of CTS_TRIAL_SPANS, the placed results of
# R15_VARIANT are copied into the variant R15_VARIANT-tSPAN (-tSPAN-sSLEW with CTS_TRIAL_SLEW, in
# ps, given to the tree builder as -max_slew) and the flow's tree stage runs there alone, every
# copied file held as made (-o). The tree builder's own figures of each trial are printed last.
CTS_TRIAL_SPANS ?= 30 33 35 36 38 40
CTS_TRIAL_SLEW ?=
CTS_TRIAL_BUFS = $(foreach size,2 3 4 6f 8 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
CTS_TRIAL_NAME = $(R15_VARIANT)-t$$span$(if $(CTS_TRIAL_SLEW),-s$(CTS_TRIAL_SLEW))
.PHONY: r15-cts-trials
r15-cts-trials:
	test -s $(R15_RESULTS)/3_place.odb
	set -e; for span in $(CTS_TRIAL_SPANS); do \
	  trial=$(CTS_TRIAL_NAME); held=""; \
	  for kind in results logs objects reports; do \
	    from=$(LAYOUT_WORK)/$$kind/asap7/wadmal_pse/$(R15_VARIANT); to=$(LAYOUT_WORK)/$$kind/asap7/wadmal_pse/$$trial; \
	    rm -rf $$to; mkdir -p $$to; \
	    if [ -d $$from ]; then for f in $$(ls $$from | grep -v -e '^[4-6]_' -e '^route.guide$$'); do \
	      cp -a $$from/$$f $$to/; held="$$held -o $(abspath $(LAYOUT_WORK))/$$kind/asap7/wadmal_pse/$$trial/$$f"; done; fi; \
	  done; \
	  echo "r15-cts-trials: $$trial"; \
	  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 32 -sink_clustering_max_diameter $$span \
	    $(if $(CTS_TRIAL_SLEW),-max_slew $(CTS_TRIAL_SLEW)) -buf_list {$(CTS_TRIAL_BUFS)}" \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/r15/config.mk) \
	    FLOW_VARIANT=$$trial WORK_HOME=$(abspath $(LAYOUT_WORK)) OPENROAD_EXE=$(shell command -v laypnr) \
	    NUM_CORES=$(R15_CORES) SDC_FILE=$(abspath $(LAYOUT_SDC)) SYNTH_NETLIST_FILES=$(abspath $(R15_NETLIST)) \
	    PIN_FRAME_DEF=$(abspath $(R15_PIN_FRAME)) CTS_CLUSTER_DIAMETER=$$span $$held cts > /dev/null; \
	done; \
	for span in $(CTS_TRIAL_SPANS); do \
	  trial=$(CTS_TRIAL_NAME); log=$(LAYOUT_WORK)/logs/asap7/wadmal_pse/$$trial/4_1_cts.log; \
	  grep -q 'Leaf buffers' $$log || { echo "r15-cts-trials: no tree in $$log"; exit 1; }; \
	  echo "$$trial: $$(grep -m1 -o 'aim at a slew of [0-9.]* ps' $$log); $$(grep -m1 -o 'Created [0-9]* clock buffers' $$log);" \
	    "$$(grep -m1 -o 'Leaf buffers [0-9]*' $$log); $$(grep -m1 -o 'skew [0-9.]* ps, largest slew at a register [0-9.]* ps' $$log)"; \
	done
