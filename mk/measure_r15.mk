# Release 1.5: its sign-off and measurements on the new layout

R15_MEASURE_NAME = r15/measure
R15_MEASURE_OUT = $(BUILD)/$(R15_MEASURE_NAME)
R15_SIGNOFF_RUN = $(BUILD)/signoff/wadmal_pse-r15

# Variables that point the measurements, the records, the hand-off and the proof at release 1.5's
# layout and at rtl/ and tb/, as release 1.2's do for its own (mk/r12.mk)
R15_MEASURE_VARS = \
  SIGNOFF_CONFIG=$(R15_SIGNOFF_CONFIG) \
  LAYOUT_RESULTS=$(R15_RESULTS) \
  LAYOUT_LOGS=$(R15_LOGS) \
  MEASURE_DIR=$(R15_MEASURE_OUT)/measure \
  MEASURE_STITCH_LOG=$(R15_LOGS)/3_1_place_gp_skip_io.log \
  MEASURE_BENCH='$(BENCH_NAMES)' \
  UNIT_NORMAL_DIR=$(R15_MEASURE_OUT)/unit_normal \
  SCAN_SHIFT_BALANCED=0-15 \
  R12_SRAM_LEAD=FF=0 \
  XCHECK_DIR=$(R15_MEASURE_OUT)/xcheck \
  XCHECK_LISTS='tb/cells/files.f tb/macros/files.f rtl/files.f' \
  XCHECK_BENCH='$(BENCH_NAMES)' \
  RECORDS_DIR=$(R15_MEASURE_OUT)/records \
  RECORDS_LOGS=$(R15_LOGS) \
  RECORDS_STEPS=r12 \
  RECORDS_SIGNOFF=$(R15_SIGNOFF_RUN) \
  FLOW_VARIANT=$(R15_VARIANT) \
  HANDOFF_DIR=$(R15_MEASURE_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(R15_MEASURE_OUT)/handoff_check \
  EQ_ROUTED_FILE_LIST=rtl/files.f \
  EQ_ROUTED_SYNTH=$(R15_SYNTH_DIR)/wadmal_pse.v \
  EQ_ROUTED_HINTS=$(R15_SYNTH_DIR)/hints \
  EQ_ROUTED_DIR=$(abspath $(realpath $(BUILD)))/$(R15_MEASURE_NAME)/equiv_route \
  POWER_RUN=$(R15_SIGNOFF_RUN)

.PHONY: signoff-r15-steps r15-steps

# Run one target with release 1.5's variables, such as make r15-check-scan-shift
r15-check-%:
	$(MAKE) --no-print-directory $* $(R15_MEASURE_VARS)

# The whole sign-off of release 1.5 with its record, then the project's own measurements, the
# lockstep run against release 1.4 with the fixes, the root gate's loads, the floor bricks at each
# LANES and the bench of the crossings' reset terms. The hand-off views are written from release
# 1.5's layout before they are read back and proved.
signoff-r15-steps:
	$(MAKE) --no-print-directory r15-steps $(R15_MEASURE_VARS)

r15-steps:
	scripts/ci_steps.sh signoff-full measure measure-clocks-r12 hold-buffers power-breakdown xcheck records \
	  handoff handoff-check equiv-route lockstep r15-root-loads floor-test reset-edges-test

# The clock activity of release 1.5's layout at the workload, from its sign-off run, as power run 3
# measured release 1.3's
measure-clock-activity-r15:
	$(MAKE) --no-print-directory measure-clock-activity CLOCK_ACTIVITY_RUN=$(R15_SIGNOFF_RUN) \
	  CLOCK_ACTIVITY_FILES=rtl/files.f CLOCK_ACTIVITY_BENCH='$(BENCH_NAMES)' \
	  CLOCK_ACTIVITY_DIR=$(BUILD)/clock_activity_r15
