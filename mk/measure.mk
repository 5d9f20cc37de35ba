# Measurements of the targets that the sign-off does not measure

MEASURE_DIR = $(BUILD)/measure
MEASURE_VIEWS = $(MEASURE_DIR)/views
MEASURE_MACROS = fakeram_256x128 fakeram7_256x256 fakeram7_256x32
MEASURE_STITCH_LOG = $(LAYOUT_WORK)/logs/asap7/wadmal_pse/base/3_1_place_gp_skip_io.log
MEASURE_BENCH = $(BENCH_FILES)

# An ECO's plan adds its stitches to the lengths of the stitching log. SCAN_SHIFT_BALANCED lists the
# chains of one clock, which must stay within one flop of each other.
SCAN_SHIFT_PLAN =
SCAN_SHIFT_BALANCED =

# The routed layout once it exists, the placed one until then; clocks need a built tree
MEASURE_STAGE = $(if $(wildcard $(LAYOUT_RESULTS)/6_final.odb),6_final,3_3_place_gp)
MEASURE_CLOCK_STAGE = $(firstword $(foreach stage,6_final 4_1_cts,$(if $(wildcard $(LAYOUT_RESULTS)/$(stage).odb),$(stage))))

# Commands of the simulator and the layout tool, set in tools/
MEASURE_TOOL_HELP = is not set; tools/measure.mk sets it

.PHONY: measure measure-latency measure-idle measure-vt measure-clocks scan-shift

# Every measurement; all are tried, and any miss fails the target
measure:
	scripts/ci_steps.sh measure-latency measure-vt measure-clocks scan-shift measure-idle

# Normal latency from the normal pipeline's unit bench
measure-latency: unit-normal
	$(PYTHON) scripts/measure_latency.py --logs $(UNIT_NORMAL_DIR)

# SLVT share of the cells
measure-vt:
	@test -n "$(MEASURE_LAYOUT_TOOL)" || { echo "measure-vt: MEASURE_LAYOUT_TOOL $(MEASURE_TOOL_HELP)"; exit 1; }
	@$(MAKE) --no-print-directory measure-view-$(MEASURE_STAGE)
	$(PYTHON) scripts/measure_vt_share.py $(MEASURE_VIEWS)/$(MEASURE_STAGE).def

# Idle ratio from the workload run on the netlist, at the sign-off's power corner
measure-idle:
	@test -n "$(MEASURE_SIM)" || { echo "measure-idle: MEASURE_SIM $(MEASURE_TOOL_HELP)"; exit 1; }
	@test -n "$(MEASURE_SIM_ACTIVITY)" || { echo "measure-idle: MEASURE_SIM_ACTIVITY $(MEASURE_TOOL_HELP)"; exit 1; }
	@test -n "$(MEASURE_LAYOUT_TOOL)" || { echo "measure-idle: MEASURE_LAYOUT_TOOL $(MEASURE_TOOL_HELP)"; exit 1; }
	@$(MAKE) --no-print-directory measure-view-$(MEASURE_STAGE)
	$(PYTHON) scripts/measure_idle_ratio.py $(MEASURE_VIEWS)/$(MEASURE_STAGE).v \
	  --def $(MEASURE_VIEWS)/$(MEASURE_STAGE).def --simulator '$(MEASURE_SIM)' \
	  --activity '$(MEASURE_SIM_ACTIVITY)' --power-tool '$(MEASURE_LAYOUT_TOOL)' \
	  --period-ns $(BENCH_PERIOD_NS) --macros '$(MEASURE_MACROS)' --bench '$(MEASURE_BENCH)' \
	  --work $(MEASURE_DIR)/idle

# Clock skew, insertion delay and port-register arrivals at SS and FF
measure-clocks:
	@test -n "$(MEASURE_LAYOUT_TOOL)" || { echo "measure-clocks: MEASURE_LAYOUT_TOOL $(MEASURE_TOOL_HELP)"; exit 1; }
	@test -n "$(MEASURE_CLOCK_STAGE)" || \
	  { echo "measure-clocks: no clock-tree or routed database (4_1_cts.odb, 6_final.odb) in $(LAYOUT_RESULTS)"; \
	    echo "measure-clocks: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory measure-view-$(MEASURE_CLOCK_STAGE)
	$(PYTHON) scripts/measure_clock_tree.py $(MEASURE_VIEWS)/$(MEASURE_CLOCK_STAGE).def \
	  --tool '$(MEASURE_LAYOUT_TOOL)' --macros '$(MEASURE_MACROS)' --work $(MEASURE_DIR)/clocks

# Shift a pattern through every scan chain of the netlist
scan-shift:
	@test -n "$(SCAN_SHIFT_SIM)" || { echo "scan-shift: SCAN_SHIFT_SIM $(MEASURE_TOOL_HELP)"; exit 1; }
	@$(MAKE) --no-print-directory measure-view-$(MEASURE_STAGE)
	$(PYTHON) scripts/scan_shift/scan_shift.py $(MEASURE_VIEWS)/$(MEASURE_STAGE).v \
	  --stitch-log $(MEASURE_STITCH_LOG) $(if $(SCAN_SHIFT_PLAN),--eco-plan $(SCAN_SHIFT_PLAN)) \
	  $(if $(SCAN_SHIFT_BALANCED),--balanced '$(SCAN_SHIFT_BALANCED)') \
	  --simulator '$(SCAN_SHIFT_SIM)' --work $(MEASURE_DIR)/scan_shift
