# Proof of the routed netlist of the hand-off by eqcheck

HANDOFF_DIR ?= $(BUILD)/handoff
EQ_ROUTED_DIR = $(abspath $(realpath $(BUILD)))/eqcheck_route

.PHONY: equiv-route

# The hints must come from the synthesis run whose netlist the layout took, so the synthesis netlist
# has to equal the layout's copy of it
equiv-route:
	@test -f $(HANDOFF_DIR)/wadmal_pse.v || { echo "equiv-route: no routed netlist, run make handoff"; exit 1; }
	@cmp -s $(SYNTH_DIR)/wadmal_pse.v $(LAYOUT_RESULTS)/1_2_yosys.v \
	  || { echo "equiv-route: $(SYNTH_DIR)/wadmal_pse.v is not the netlist of the layout, so its hints don't apply"; exit 1; }
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(HANDOFF_DIR)/wadmal_pse.v EQ_NAME=route EQ_SCAN=1 EQ_DIR=$(EQ_ROUTED_DIR)
