# Release 1.3: its sign-off and measurements on the ECO'd layout

R13_SIGNOFF_CONFIG := signoff/wadmal_pse_r13.toml
R13_MEASURE_NAME = r13/measure
R13_MEASURE_OUT = $(BUILD)/$(R13_MEASURE_NAME)
R13_SIGNOFF_RUN = $(BUILD)/signoff/wadmal_pse-r13

# Saved databases of the ECO, from release 1.2's routed layout to the final report
R13_RECORDS_STAGES = 0_start 1_edit 2_route 3_fix 3_route 6_final

# Variables that point the measurements, the records, the hand-off and the proof at release 1.3's
# layout, for example
#   $(MAKE) measure $(R13_MEASURE_VARS)
# The chain lengths come from the ECO's plan, whose start must equal release 1.2's stitching log.
# The cells are held to release 1.2's final netlist and DEF, and the spares in use to the plan.
# The RTL of the proof and of the four-state run, and the bench of the four-state run and of the
# idle ratio, are those of the patched copy, as the sign-off's design file gives them. The normal
# pipeline's unit bench reads rtl/, whose pipeline files the patch leaves alone. The proof reads
# the routed netlist with the four spare flops named after the registers that they hold.
R13_MEASURE_VARS = \
  SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) \
  LAYOUT_RESULTS=$(R13_RESULTS) \
  LAYOUT_LOGS=$(R13_LOGS) \
  MEASURE_DIR=$(R13_MEASURE_OUT)/measure \
  MEASURE_STITCH_LOG=$(R12_LOGS)/3_1_place_gp_skip_io.log \
  SCAN_SHIFT_PLAN=$(R13_PLAN)/plan.json \
  SCAN_SHIFT_BALANCED=0-15 \
  UNIT_NORMAL_DIR=$(R13_MEASURE_OUT)/unit_normal \
  XCHECK_DIR=$(R13_MEASURE_OUT)/xcheck \
  XCHECK_LISTS='tb/cells/files.f tb/macros/files.f $(R13_SRC)/files.f' \
  XCHECK_BENCH='$(addprefix $(R13_SRC)/,$(BENCH_FILES))' \
  MEASURE_BENCH='$(addprefix $(R13_SRC)/,$(BENCH_FILES))' \
  RECORDS_DIR=$(R13_MEASURE_OUT)/records \
  RECORDS_STAGES='$(R13_RECORDS_STAGES)' \
  RECORDS_STEPS=r13 \
  RECORDS_NETLIST=$(R12_RESULTS)/6_final.v \
  RECORDS_BASE_DEF=$(R12_RESULTS)/6_final.def \
  RECORDS_PLAN='$(R13_PLAN)/plan.json $(R13_PLAN)/fix/plan.json' \
  RECORDS_LOGS=$(R13_LOGS) \
  RECORDS_SIGNOFF=$(R13_SIGNOFF_RUN) \
  RECORDS_THROUGH='spare_*' \
  FLOW_VARIANT=r13 \
  HANDOFF_DIR=$(R13_MEASURE_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(R13_MEASURE_OUT)/handoff_check \
  EQ_ROUTED_FILE_LIST=$(R13_SRC)/files.f \
  EQ_ROUTED_SYNTH= \
  EQ_ROUTED_HINTS=$(R13_SYNTH_DIR)/hints \
  EQ_ROUTED_NAMES=$(R13_SYNTH_DIR)/wadmal_pse.v \
  EQ_ROUTED_PLAN=$(R13_PLAN)/plan.json \
  EQ_ROUTED_DIR=$(abspath $(realpath $(BUILD)))/$(R13_MEASURE_NAME)/equiv_route \
  POWER_RUN=$(R13_SIGNOFF_RUN)

.PHONY: signoff-r13-steps r13-steps measure-r13-test

# Run one target with release 1.3's variables, such as make r13-check-scan-shift
r13-check-%:
	$(MAKE) --no-print-directory $* $(R13_MEASURE_VARS)

# The whole sign-off of release 1.3 with its record, then the project's own measurements. The
# hand-off views are written again from release 1.3's layout before they are read back and proved.
signoff-r13-steps:
	$(MAKE) --no-print-directory r13-steps $(R13_MEASURE_VARS)

r13-steps:
	scripts/ci_steps.sh signoff-full measure measure-clocks-r12 hold-buffers power-breakdown xcheck records \
	  handoff handoff-check equiv-route

# Tests of the scripts that these steps changed, on hand-made inputs
measure-r13-test: equiv-route-test
	$(PYTHON) -m pytest -q tests/test_scan_shift.py tests/test_report_cells.py
