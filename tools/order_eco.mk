# Release 1.1 ECO: synthesis of the patch and the ECO's layout steps
# The reference of the proofs is make synth, the synthesis of release 1.1's RTL in build/r12/src.

ECO_PLAN := $(ECO_DIR)/plan
ECO_PATCH_LIBRARIES = $(filter-out %fakeram_256x128.lib %fakeram7_256x256.lib %fakeram7_256x32.lib,$(SYNTH_LIBRARIES))

.PHONY: eco-patch-synth

# Synthesize the patch alone, for the cells that the ECO inserts
eco-patch-synth: $(ECO_PLAN)/order_patch.v

$(ECO_PLAN)/order_patch.v: $(ECO_PLAN)/order_patch.sv flow/eco/order_patch.sdc
	set -o pipefail; gatesyn --top order_patch $(addprefix --lib ,$(ECO_PATCH_LIBRARIES)) \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'ICG*' --dont-use '*_ASAP7_75t_R' \
	  --sdc flow/eco/order_patch.sdc --same-polarity --threads 4 -o $@ $< 2>&1 | tee $(ECO_PLAN)/order_patch.log

# The ECO's layout starts from the routed release-1.0 database before fill. Each step saves its
# database under $(ECO_RESULTS) and runs again only when its inputs change.
ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/eco
ECO_LOGS = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/eco
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco
ECO_STEP = $(ECO_FLOW) run RUN_LOG_NAME_STEM=$(basename $(notdir $@))

.PHONY: eco-start eco-plan eco-insert eco-route eco-layout

eco-start: $(ECO_RESULTS)/0_start.def
eco-plan: $(ECO_PLAN)/insert.tcl
eco-insert: $(ECO_RESULTS)/1_insert.odb
eco-route: $(ECO_RESULTS)/4_1_route.odb
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/0_start.odb: $(LAYOUT_RESULTS)/5_2_route.odb
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(ECO_RESULTS)/0_start.def: $(ECO_RESULTS)/0_start.odb
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) $(abspath $(@:.def=.v)) > $(@:.def=.tcl)
	laypnr -exit $(@:.def=.tcl)

$(ECO_RESULTS)/0_start.v: $(ECO_RESULTS)/0_start.def

# Find the nets to change and write the patch's RTL, then join its cells to the plan
$(ECO_PLAN)/plan.json: $(ECO_RESULTS)/0_start.v flow/eco/plan.py flow/eco/netlist.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/plan.py plan --netlist $(ECO_RESULTS)/0_start.v --def $(ECO_RESULTS)/0_start.def --out $(@D)
	touch $@

$(ECO_PLAN)/order_patch.sv: $(ECO_PLAN)/plan.json

$(ECO_PLAN)/insert.tcl: $(ECO_PLAN)/order_patch.v flow/eco/plan.py
	$(PYTHON) flow/eco/plan.py merge --patch $< --out $(@D)
	touch $@

# Insert and place the new cells with every start cell kept in place
$(ECO_RESULTS)/1_insert.odb: $(ECO_RESULTS)/0_start.odb $(ECO_PLAN)/insert.tcl flow/eco/insert.tcl
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco/insert.tcl) ECO_IN=$(abspath $<) \
	  ECO_DATA=$(abspath $(ECO_PLAN)/insert.tcl) ECO_OUT=$(abspath $@) ECO_OUT_NETS=$(abspath $(@:.odb=.nets))

# Route again the nets whose pins changed or moved, the rest as they stand
$(ECO_RESULTS)/3_route.odb: $(ECO_RESULTS)/1_insert.odb flow/eco/route.tcl
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(ECO_RESULTS)/1_insert.nets)"

# Route the nets of the hold step (mk/eco_hold.mk), which times the routed layout
$(ECO_RESULTS)/4_1_route.odb: $(ECO_RESULTS)/4_hold.odb flow/eco/route.tcl
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco/route.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_NETS="$(abspath $(ECO_RESULTS)/4_hold.nets)"

# Fill, then the flow's own final steps: report, DEF, netlist and the merged GDS
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/4_1_route.odb flow/eco/fill.tcl $(LAYOUT_RESULTS)/5_route.sdc
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco/fill.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@)
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb flow/final.tcl
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds
