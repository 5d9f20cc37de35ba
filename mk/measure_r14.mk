# Release 1.4: its sign-off and measurements on the ECO'd layout

R14_MEASURE_NAME = r14/measure
R14_MEASURE_OUT = $(BUILD)/$(R14_MEASURE_NAME)
R14_SIGNOFF_RUN = $(BUILD)/signoff/wadmal_pse-r14

# Saved databases of the ECO, from release 1.3's routed layout to the final report
R14_RECORDS_STAGES = 0_start 1_edit 2_route 3_fix 3_route 6_final

# Variables that point the measurements, the records, the hand-off and the proof at release 1.4's
# layout, as release 1.3's do (mk/measure_r13.mk). Release 1.4 adds no register and leaves the scan
# chains as release 1.3 left them, so the chain lengths and the four spare flops' names come from
# release 1.3's plan. Both ECOs keep release 1.2's cells, so the cells are held to release 1.2's
# final netlist and DEF, and the spares in use to the plans of both.
R14_MEASURE_VARS = \
  SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) \
  LAYOUT_RESULTS=$(R14_RESULTS) \
  LAYOUT_LOGS=$(R14_LOGS) \
  MEASURE_DIR=$(R14_MEASURE_OUT)/measure \
  MEASURE_STITCH_LOG=$(R12_LOGS)/3_1_place_gp_skip_io.log \
  SCAN_SHIFT_PLAN=$(R13_PLAN)/plan.json \
  SCAN_SHIFT_BALANCED=0-15 \
  UNIT_NORMAL_DIR=$(R14_MEASURE_OUT)/unit_normal \
  XCHECK_DIR=$(R14_MEASURE_OUT)/xcheck \
  XCHECK_LISTS='tb/cells/files.f tb/macros/files.f $(R14_SRC)/files.f' \
  XCHECK_BENCH='$(addprefix $(R14_SRC)/,$(BENCH_NAMES))' \
  MEASURE_BENCH='$(addprefix $(R14_SRC)/,$(BENCH_NAMES))' \
  RECORDS_DIR=$(R14_MEASURE_OUT)/records \
  RECORDS_STAGES='$(R14_RECORDS_STAGES)' \
  RECORDS_STEPS=r13 \
  RECORDS_NETLIST=$(R12_RESULTS)/6_final.v \
  RECORDS_BASE_DEF=$(R12_RESULTS)/6_final.def \
  RECORDS_PLAN='$(R13_PLAN)/plan.json $(R13_PLAN)/fix/plan.json $(R14_PLAN)/plan.json $(R14_PLAN)/fix/plan.json' \
  RECORDS_LOGS=$(R14_LOGS) \
  RECORDS_RELEASES='--eco-release 1.4 --start-release 1.3' \
  RECORDS_SIGNOFF=$(R14_SIGNOFF_RUN) \
  RECORDS_THROUGH='spare_*' \
  FLOW_VARIANT=r14 \
  HANDOFF_DIR=$(R14_MEASURE_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(R14_MEASURE_OUT)/handoff_check \
  EQ_ROUTED_FILE_LIST=$(R14_SRC)/files.f \
  EQ_ROUTED_SYNTH= \
  EQ_ROUTED_HINTS=$(R14_SYNTH_DIR)/hints \
  EQ_ROUTED_NAMES=$(R14_SYNTH_DIR)/wadmal_pse.v \
  EQ_ROUTED_PLAN=$(R13_PLAN)/plan.json \
  EQ_ROUTED_DIR=$(abspath $(realpath $(BUILD)))/$(R14_MEASURE_NAME)/equiv_route \
  POWER_RUN=$(R14_SIGNOFF_RUN)

.PHONY: signoff-r14-steps r14-steps

# Run one target with release 1.4's variables, such as make r14-check-scan-shift
r14-check-%:
	$(MAKE) --no-print-directory $* $(R14_MEASURE_VARS)

# The whole sign-off of release 1.4 with its record, then the project's own measurements. The
# hand-off views are written again from release 1.4's layout before they are read back and proved.
signoff-r14-steps:
	$(MAKE) --no-print-directory r14-steps $(R14_MEASURE_VARS)

r14-steps:
	scripts/ci_steps.sh signoff-full measure measure-clocks-r12 hold-buffers power-breakdown xcheck records \
	  handoff handoff-check equiv-route
