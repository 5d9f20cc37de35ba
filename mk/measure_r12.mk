# Measurements of release 1.2's targets

# The layout is that of LAYOUT_RESULTS, and each layout folder gets a folder of its own for its
# views and logs, for example
#   make measure-clocks-r12 LAYOUT_RESULTS=build/flow/results/asap7/wadmal_pse/eco R12_SRAM_LEAD=FF=40
R12_MEASURE_DIR = $(BUILD)/measure_r12/$(notdir $(LAYOUT_RESULTS))
R12_VIEWS = $(R12_MEASURE_DIR)/views

# Clock tree at SS over the clk registers, the SRAM clock pins apart; port registers at SS and FF
R12_CLOCK_TARGETS = --max-tree-cells 500 --max-insertion-ps SS=250 --max-skew-ps SS=40 \
  --max-port-offset-ps SS=30,FF=30

# Least clock lead of each SRAM over the registers that drive its inputs, as CORNER=PS[,CORNER=PS].
# The layout sets it from the SRAM's input hold need; the target fails while it is unset.
R12_SRAM_LEAD =

# Hold buffers: at most half of release 1.1's; HOLD_BUFFERS_MAX= counts them without a target
HOLD_BUFFERS_MAX = 2900

# The sign-off run whose power check is broken down, such as one of --only power --out FOLDER
POWER_RUN = $(BUILD)/signoff/wadmal_pse-eco

.PHONY: measure-clocks-r12 hold-buffers power-breakdown measure-r12-test

# Clock tree cells, insertion, skew, port offsets and SRAM leads against release 1.2's targets
measure-clocks-r12:
	@test -n "$(MEASURE_LAYOUT_TOOL)" || { echo "measure-clocks-r12: MEASURE_LAYOUT_TOOL $(MEASURE_TOOL_HELP)"; exit 1; }
	@test -n "$(R12_SRAM_LEAD)" || \
	  { echo "measure-clocks-r12: R12_SRAM_LEAD gives no SRAM lead target (such as FF=40)"; \
	    echo "measure-clocks-r12: FAIL"; exit 1; }
	@test -n "$(MEASURE_CLOCK_STAGE)" || \
	  { echo "measure-clocks-r12: no clock-tree or routed database (4_1_cts.odb, 6_final.odb) in $(LAYOUT_RESULTS)"; \
	    echo "measure-clocks-r12: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory MEASURE_VIEWS=$(abspath $(R12_VIEWS)) measure-view-$(MEASURE_CLOCK_STAGE)
	$(PYTHON) scripts/measure_clock_tree.py $(R12_VIEWS)/$(MEASURE_CLOCK_STAGE).def \
	  --tool '$(MEASURE_LAYOUT_TOOL)' --macros '$(MEASURE_MACROS)' --work $(R12_MEASURE_DIR)/clocks \
	  $(R12_CLOCK_TARGETS) --min-sram-lead-ps $(R12_SRAM_LEAD)

# Hold buffers by the kind of path they sit on, at FF, once the repair behind the tree has run
hold-buffers:
	@test -n "$(MEASURE_LAYOUT_TOOL)" || { echo "hold-buffers: MEASURE_LAYOUT_TOOL $(MEASURE_TOOL_HELP)"; exit 1; }
	@test -n "$(MEASURE_CLOCK_STAGE)" || \
	  { echo "hold-buffers: no clock-tree or routed database (4_1_cts.odb, 6_final.odb) in $(LAYOUT_RESULTS)"; \
	    echo "hold-buffers: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory MEASURE_VIEWS=$(abspath $(R12_VIEWS)) measure-view-$(MEASURE_CLOCK_STAGE)
	$(PYTHON) scripts/hold_buffers.py $(R12_VIEWS)/$(MEASURE_CLOCK_STAGE).def \
	  --tool '$(MEASURE_LAYOUT_TOOL)' --macros '$(MEASURE_MACROS)' --work $(R12_MEASURE_DIR)/hold \
	  --csv $(R12_MEASURE_DIR)/hold/hold_buffers.csv $(if $(HOLD_BUFFERS_MAX),--max-buffers $(HOLD_BUFFERS_MAX))

# Power of the sign-off's workload by group and by unit, held against the run's own figures
power-breakdown:
	@mkdir -p $(BUILD)/measure_r12/power
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv --figures $(POWER_RUN)/report.json \
	  --json $(BUILD)/measure_r12/power/$(notdir $(POWER_RUN)).json

# Tests of these scripts on hand-made inputs
measure-r12-test:
	$(PYTHON) -m pytest -q tests/test_measure_clock_tree.py tests/test_hold_buffers.py tests/test_power_breakdown.py \
	  tests/test_report_cells.py
