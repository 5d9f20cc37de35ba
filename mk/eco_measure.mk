# Measurements and run records of release 1.1 on the ECO'd layout

ECO_MEASURE_NAME = eco/measure
ECO_MEASURE_OUT = $(BUILD)/$(ECO_MEASURE_NAME)
ECO_BASE_RESULTS = $(LAYOUT_WORK)/results/asap7/wadmal_pse/base
ECO_SIGNOFF_RUN = $(BUILD)/signoff/wadmal_pse-eco

# The saved databases of the ECO's chain that the cells by step read, each step's in turn
ECO_RECORDS_STAGES = 0_start 1_insert 3_route 4_hold 4_1_route 6_final

# Variables that point the measurements, the records and the hand-off at the ECO'd layout, for
# example
#   $(MAKE) measure $(ECO_MEASURE_VARS)
# The RTL and testbench are those of release 1.2's copy, which is release 1.1's. The ECO's stitches
# are added to the lengths of the base's stitching log, and the 16 clk chains must stay within one
# flop of each other. The cells by step start from the base's synthesis netlist and lump the base
# flow into the ECO's start. FLOW_VARIANT makes the hand-off read the ECO's database. Make expands a
# whole recipe before its first line runs, so none of these may read a file that an earlier line of
# the same recipe builds.
ECO_MEASURE_VARS = \
  LAYOUT_RESULTS=$(ECO_RESULTS) \
  MEASURE_DIR=$(ECO_MEASURE_OUT)/measure \
  UNIT_NORMAL_DIR=$(ECO_MEASURE_OUT)/unit_normal \
  SCAN_SHIFT_PLAN=$(ECO_PLAN)/plan.json \
  SCAN_SHIFT_BALANCED=0-15 \
  XCHECK_DIR=$(ECO_MEASURE_OUT)/xcheck \
  RECORDS_DIR=$(ECO_MEASURE_OUT)/records \
  RECORDS_STAGES='$(ECO_RECORDS_STAGES)' \
  RECORDS_STEPS=eco \
  RECORDS_NETLIST=$(ECO_BASE_RESULTS)/1_2_yosys.v \
  RECORDS_LOGS=$(ECO_LOGS) \
  RECORDS_SIGNOFF=$(ECO_SIGNOFF_RUN) \
  RECORDS_THROUGH='eco_order_patch_*' \
  FLOW_VARIANT=eco \
  HANDOFF_DIR=$(ECO_MEASURE_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(ECO_MEASURE_OUT)/handoff_check

# Run one target with the ECO's variables, such as make eco-check-scan-shift
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_MEASURE_VARS)
