# Proof of the routed netlist of the hand-off by eqcheck

HANDOFF_DIR ?= $(BUILD)/handoff
EQ_ROUTED_DIR = $(abspath $(realpath $(BUILD)))/eqcheck_route
EQ_ROUTED_NETLIST = $(HANDOFF_DIR)/wadmal_pse.v
EQ_ROUTED_HINTS = $(BASE_SYNTH_DIR)/hints
EQ_ROUTED_SYNTH = $(BASE_SYNTH_DIR)/wadmal_pse.v
EQ_ROUTED_FILE_LIST = $(BASE_SRC)/files.f

# An ECO's plan whose spare flops hold registers of the RTL, and the synthesized netlist whose names
# they take. eqcheck pairs registers by name, and a spare keeps its own name in the layout.
EQ_ROUTED_PLAN =
EQ_ROUTED_NAMES =
EQ_ROUTED_RENAMED = $(EQ_ROUTED_DIR)_names/wadmal_pse.v

.PHONY: equiv-route equiv-route-test

# The hints must come from the synthesis run whose netlist the layout took, so the synthesis netlist
# has to equal the layout's copy of it. An ECO'd layout took its netlist from no synthesis run: give it
# EQ_ROUTED_SYNTH empty, with the hints of the release's own synthesis, and its RTL by
# EQ_ROUTED_FILE_LIST.
# The hints only guide the search, since eqcheck believes nothing in them.
equiv-route:
	@test -f $(EQ_ROUTED_NETLIST) || { echo "equiv-route: no routed netlist $(EQ_ROUTED_NETLIST), run make handoff"; exit 1; }
	@if [ -n "$(EQ_ROUTED_SYNTH)" ]; then \
	  cmp -s $(EQ_ROUTED_SYNTH) $(LAYOUT_RESULTS)/1_2_yosys.v \
	  || { echo "equiv-route: $(EQ_ROUTED_SYNTH) is not the netlist of the layout, so its hints don't apply"; exit 1; }; \
	else \
	  echo "equiv-route: no synthesis netlist to compare with the layout's; the hints come from $(EQ_ROUTED_HINTS)"; \
	fi
	$(if $(EQ_ROUTED_PLAN),rm -rf $(dir $(EQ_ROUTED_RENAMED)) && mkdir -p $(dir $(EQ_ROUTED_RENAMED)) && \
	  $(PYTHON) tools/eqcheck/rename_registers.py $(EQ_ROUTED_NETLIST) $(EQ_ROUTED_RENAMED) \
	  --plan $(EQ_ROUTED_PLAN) --reference $(EQ_ROUTED_NAMES))
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(if $(EQ_ROUTED_PLAN),$(EQ_ROUTED_RENAMED),$(EQ_ROUTED_NETLIST)) \
	  EQ_NAME=route EQ_SCAN=1 EQ_DIR=$(EQ_ROUTED_DIR) EQ_HINTS=$(EQ_ROUTED_HINTS) EQ_FILE_LIST=$(EQ_ROUTED_FILE_LIST)

# Tests of the renaming on hand-written netlists and plans
equiv-route-test:
	$(PYTHON) -m pytest -q tools/eqcheck/test_rename_registers.py
