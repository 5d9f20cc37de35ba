# ECO: hold repair

# The step extracts the wires, so it takes a routed database: the ECO's layout after its route step.
# The nets that it changes are listed in 4_hold.nets for another pass of that route step.
# ECO_STEP comes with the ECO's layout steps.
ECO_HOLD_DIR ?= $(or $(ECO_RESULTS),build/flow/results/asap7/wadmal_pse/eco)
ECO_HOLD_IN ?= $(ECO_HOLD_DIR)/3_route.odb

.PHONY: eco-hold

eco-hold: $(ECO_HOLD_DIR)/4_hold.odb

# Delay the hold endpoints under the flow's margin, in both modes at the fast and typical corners
$(ECO_HOLD_DIR)/4_hold.odb: $(ECO_HOLD_IN) flow/eco/hold.tcl constraints/func.sdc constraints/shift.sdc flow/config.mk
	$(if $(ECO_STEP),,$(error eco-hold needs ECO_STEP, the make include of the ECO's layout steps))
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco/hold.tcl) ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) \
	  ECO_OUT_NETS=$(abspath $(@:.odb=.nets))
