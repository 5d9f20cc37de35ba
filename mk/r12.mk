# Release 1.2: a new layout of release 1.1 in its pin frame, its measurements and sign-off

R12_SIGNOFF_CONFIG := signoff/wadmal_pse_r12.toml
R12_MEASURE_NAME = r12/measure
R12_MEASURE_OUT = $(BUILD)/$(R12_MEASURE_NAME)
R12_SIGNOFF_RUN = $(BUILD)/signoff/wadmal_pse-r12
R12_EARLY_DEF = $(BUILD)/flow/results/asap7/wadmal_pse/r12/3_3_place_gp.def

# No SRAM clock may arrive after the earliest register that drives its inputs, at FF. The layout
# aims each SRAM's repeaters at a lead of SRAM_CLOCK_LEAD_PS over the registers' mean
# (flow/r12/config.mk), which the tree's trunk leaves short; the leads are reported per SRAM.
R12_SRAM_LEAD = FF=0

# Variables that point the measurements, the records and the hand-off at release 1.2's layout, for
# example
#   $(MAKE) measure $(R12_MEASURE_VARS)
# The stitching log is that of the layout's own first placement, and its 16 clk chains must stay
# within one flop of each other, spares included.
R12_MEASURE_VARS = \
  LAYOUT_RESULTS=$(R12_RESULTS) \
  LAYOUT_LOGS=$(R12_LOGS) \
  MEASURE_DIR=$(R12_MEASURE_OUT)/measure \
  MEASURE_STITCH_LOG=$(R12_LOGS)/3_1_place_gp_skip_io.log \
  UNIT_NORMAL_DIR=$(R12_MEASURE_OUT)/unit_normal \
  SCAN_SHIFT_BALANCED=0-15 \
  XCHECK_DIR=$(R12_MEASURE_OUT)/xcheck \
  RECORDS_DIR=$(R12_MEASURE_OUT)/records \
  RECORDS_LOGS=$(R12_LOGS) \
  RECORDS_STEPS=r12 \
  RECORDS_SIGNOFF=$(R12_SIGNOFF_RUN) \
  FLOW_VARIANT=r12 \
  HANDOFF_DIR=$(R12_MEASURE_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(R12_MEASURE_OUT)/handoff_check \
  EQ_ROUTED_FILE_LIST=$(R12_SRC)/files.f \
  EQ_ROUTED_SYNTH=$(SYNTH_DIR)/wadmal_pse.v \
  EQ_ROUTED_HINTS=$(SYNTH_DIR)/hints \
  EQ_ROUTED_DIR=$(abspath $(realpath $(BUILD)))/$(R12_MEASURE_NAME)/equiv_route \
  POWER_RUN=$(R12_SIGNOFF_RUN)

.PHONY: signoff-early-r12 signoff-r12-steps equiv-place-r12

# Run one target with release 1.2's variables, such as make r12-check-scan-shift
r12-check-%:
	$(MAKE) --no-print-directory $* $(R12_MEASURE_VARS)

# Constraints and taps of release 1.2's placed layout, before routing
signoff-early-r12: $(R12_EARLY_DEF)
	signoff run $(R12_SIGNOFF_CONFIG) --early $(R12_EARLY_DEF) --out $(BUILD)/signoff/early_r12 -j $(SIGNOFF_JOBS)

# Proof of release 1.2's placed netlist against the RTL of its copy, with the hints of make synth,
# whose netlist the layout took
equiv-place-r12:
	$(MAKE) --no-print-directory equiv-place EQ_PLACED_DB=$(R12_EARLY_DEF:.def=.odb) EQ_PLACED_NAME=place_r12 \
	  EQ_PLACED_HINTS=$(BUILD)/synth/hints EQ_PLACED_FILE_LIST=$(R12_SRC)/files.f

# The whole sign-off of release 1.2 with its record, then the project's own measurements
signoff-r12-steps:
	scripts/ci_steps.sh signoff-full measure measure-clocks-r12 hold-buffers power-breakdown xcheck records \
	  handoff-check equiv-route
