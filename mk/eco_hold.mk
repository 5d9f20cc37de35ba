# ECO: hold repair

# The step takes a routed database, the ECO's layout after its route step, and lists the nets that
# it changes in 4_hold.nets for another pass of that route step. ECO_STEP comes with the ECO's
# layout steps.
# The folder is named here, since this file may be read before the ECO's layout steps.
ECO_HOLD_DIR ?= $(or $(ECO_RESULTS),$(or $(LAYOUT_WORK),build/flow)/results/asap7/wadmal_pse/eco)
ECO_HOLD_IN ?= $(ECO_HOLD_DIR)/3_route.odb
ECO_HOLD_OPEN_TOOL ?= $(shell command -v openroad)

.PHONY: eco-hold

eco-hold: $(ECO_HOLD_DIR)/4_hold.odb

# Write the routed layout as DEF for the open extractor
$(ECO_HOLD_DIR)/4_0_start.def: $(ECO_HOLD_IN)
	$(if $(ECO_STEP),,$(error eco-hold needs ECO_STEP, the make include of the ECO's layout steps))
	printf 'read_db %s\nwrite_def %s\n' $(abspath $<) $(abspath $@) > $(@:.def=.tcl)
	$(ECO_STEP) RUN_SCRIPT=$(abspath $(@:.def=.tcl))

# Extract it as the sign-off does: the open extractor with the platform's rules, and the cuts at
# the platform's resistance, which the technology LEF leaves at zero
$(ECO_HOLD_DIR)/4_0_parasitics.spef: $(ECO_HOLD_DIR)/4_0_start.def
	printf '%s\n' \
	  'foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEF) $$::env(ADDITIONAL_LEFS)] { read_lef $$lef }' \
	  'read_def $$::env(ECO_DEF)' \
	  'set rc_file [open $$::env(PLATFORM_DIR)/setRC.tcl]' \
	  'set vias [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $$rc_file]]' \
	  'foreach {line layer kilohms} $$vias { [[ord::get_db_tech] findLayer $$layer] setResistance [expr { $$kilohms * 1000 }] }' \
	  'define_process_corner -ext_model_index 0 X' \
	  'extract_parasitics -ext_model_file $$::env(RCX_RULES)' \
	  'write_spef $$::env(ECO_SPEF)' > $(@:.spef=.tcl)
	$(ECO_STEP) OPENROAD_EXE=$(ECO_HOLD_OPEN_TOOL) RUN_SCRIPT=$(abspath $(@:.spef=.tcl)) \
	  ECO_DEF=$(abspath $<) ECO_SPEF=$(abspath $@)

# Delay the hold endpoints under the flow's margin, in both modes at the fast and typical corners
$(ECO_HOLD_DIR)/4_hold.odb: $(ECO_HOLD_IN) $(ECO_HOLD_DIR)/4_0_parasitics.spef flow/eco/hold.tcl \
  constraints/func.sdc constraints/shift.sdc flow/config.mk
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco/hold.tcl) ECO_IN=$(abspath $<) \
	  ECO_SPEF=$(abspath $(ECO_HOLD_DIR)/4_0_parasitics.spef) ECO_OUT=$(abspath $@) \
	  ECO_OUT_NETS=$(abspath $(@:.odb=.nets))
