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
  XCHECK_BENCH='$(addprefix $(R13_SRC)/,$(BENCH_NAMES))' \
  MEASURE_BENCH='$(addprefix $(R13_SRC)/,$(BENCH_NAMES))' \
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

# Hold of the ECO's own timing against the sign-off's reading of the same layout, at FF or TT in
# either mode (N4). The flow's reading repeats the session of flow/r13/timing.tcl on the timed
# database with the sign-off's SPEF. The sign-off's reading times the final DEF in openroad, one
# mode a session, as the sign-off does. Every endpoint that the flow reads at or over its repair
# margin must meet the target in the sign-off's reading. R13_TIMING_RUN names the sign-off run
# whose parasitics and slacks are read, such as one of --only slack --out FOLDER.
R13_TIMING_RUN ?= $(R13_SIGNOFF_RUN)
R13_TIMER ?= openroad -no_splash -threads $(MEASURE_THREADS) -exit
HOLD_OFFSET_CORNER ?= FF
HOLD_OFFSET_MODE ?= func
HOLD_OFFSET_LIBS = $(word 2,$(subst :, ,$(filter $(HOLD_OFFSET_CORNER):%,FF:FAST TT:TYPICAL)))_LIB_FILES
HOLD_OFFSET_DIR = $(BUILD)/r13/hold_offset/$(HOLD_OFFSET_MODE)_$(HOLD_OFFSET_CORNER)
HOLD_OFFSET_ENDPOINTS = u_normal_pipeline.u_loop.accumulator[3][22]$$_DFFE_PP_/SI \
  u_neighbor_search.u_probe.read_step[3][1]$$_DFFE_PP_/SI u_apb_regs.framing_error$$_SDFF_PP0_/D

.PHONY: measure-hold-offset measure-hold-offset-test

measure-hold-offset:
	@test "$(HOLD_OFFSET_LIBS)" != _LIB_FILES || { echo "hold offset: HOLD_OFFSET_CORNER is FF or TT"; exit 1; }
	@for file in $(R13_TIMING_RUN)/parasitics/$(HOLD_OFFSET_CORNER).spef $(R13_TIMING_RUN)/timing/$(HOLD_OFFSET_MODE)/$(HOLD_OFFSET_CORNER)/sta.tsv \
	  $(R13_RESULTS)/3_route.odb $(R13_RESULTS)/3_route.spef $(R13_RESULTS)/6_final.def; do \
	  test -f $$file || { echo "hold offset: no $$file"; echo "hold offset: FAIL"; exit 1; }; done
	mkdir -p $(HOLD_OFFSET_DIR)
	$(R13_FLOW) print-$(HOLD_OFFSET_LIBS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-PLATFORM_DIR \
	  > $(HOLD_OFFSET_DIR)/flow_variables.txt
	@echo "hold offset: the flow's reading of $(R13_RESULTS)/3_route.odb"
	OFFSET_STYLE=flow OFFSET_MODES="func shift" OFFSET_DB=$(abspath $(R13_RESULTS)/3_route.odb) \
	  OFFSET_SPEF=$(abspath $(R13_TIMING_RUN)/parasitics/$(HOLD_OFFSET_CORNER).spef) OFFSET_ENDPOINTS='$(HOLD_OFFSET_ENDPOINTS)' \
	  OFFSET_LIBS="$$(sed -n 's/^$(HOLD_OFFSET_LIBS): //p' $(HOLD_OFFSET_DIR)/flow_variables.txt)" \
	  PLATFORM_DIR="$$(sed -n 's/^PLATFORM_DIR: //p' $(HOLD_OFFSET_DIR)/flow_variables.txt)" PROJECT_DIR=$(CURDIR) \
	  $(MEASURE_LAYOUT_TOOL) scripts/hold_offset.tcl > $(HOLD_OFFSET_DIR)/flow.log 2>&1 \
	  || { tail -20 $(HOLD_OFFSET_DIR)/flow.log; exit 1; }
	@echo "hold offset: the sign-off's reading of $(R13_RESULTS)/6_final.def"
	@echo "hold offset: with the sign-off's own copies of the libraries where its run has them"
	OFFSET_STYLE=signoff OFFSET_MODES=$(HOLD_OFFSET_MODE) OFFSET_DEF=$(abspath $(R13_RESULTS)/6_final.def) \
	  OFFSET_SPEF=$(abspath $(R13_TIMING_RUN)/parasitics/$(HOLD_OFFSET_CORNER).spef) OFFSET_ENDPOINTS='$(HOLD_OFFSET_ENDPOINTS)' \
	  OFFSET_LIBS="$$(for file in $$(sed -n 's/^$(HOLD_OFFSET_LIBS): //p' $(HOLD_OFFSET_DIR)/flow_variables.txt); do \
	    if [ -f $(abspath $(R13_TIMING_RUN))/liberty$$file ]; then echo $(abspath $(R13_TIMING_RUN))/liberty$$file; \
	    else echo $$file; fi; done)" \
	  OFFSET_LEFS="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(HOLD_OFFSET_DIR)/flow_variables.txt)" \
	  PROJECT_DIR=$(CURDIR) $(R13_TIMER) scripts/hold_offset.tcl > $(HOLD_OFFSET_DIR)/signoff.log 2>&1 \
	  || { tail -20 $(HOLD_OFFSET_DIR)/signoff.log; exit 1; }
	set -o pipefail; $(PYTHON) scripts/hold_offset.py $(HOLD_OFFSET_DIR)/flow.log $(HOLD_OFFSET_DIR)/signoff.log \
	  --signoff-listing $(R13_TIMING_RUN)/timing/$(HOLD_OFFSET_MODE)/$(HOLD_OFFSET_CORNER)/sta.tsv \
	  --spef $(R13_RESULTS)/3_route.spef $(R13_TIMING_RUN)/parasitics/$(HOLD_OFFSET_CORNER).spef \
	  $(foreach pin,$(HOLD_OFFSET_ENDPOINTS),--endpoint '$(pin)') \
	  --mode $(HOLD_OFFSET_MODE) --target-ps $(R13_MIN_HOLD_PS) --repair-ps $(R13_FIX_HOLD_PS) | tee $(HOLD_OFFSET_DIR)/offset.txt

measure-hold-offset-test:
	$(PYTHON) -m pytest -q tests/test_hold_offset.py

# SRAM clock arrivals, the leads over their input registers, the slacks around them and an earlier
# tap's estimate, at FF and SS, one corner a session in openroad on the final DEF with the sign-off's
# SPEF of that corner. Figures that rest on the SRAMs' typical-only views are estimates.
SRAM_CLOCK_DIR = $(BUILD)/r13/sram_clock

.PHONY: measure-sram-clock measure-sram-clock-test

measure-sram-clock:
	@for file in $(R13_TIMING_RUN)/parasitics/FF.spef $(R13_TIMING_RUN)/parasitics/SS.spef $(R13_RESULTS)/6_final.def; do \
	  test -f $$file || { echo "sram clock: no $$file"; echo "sram clock: FAIL"; exit 1; }; done
	mkdir -p $(SRAM_CLOCK_DIR)
	$(R13_FLOW) print-FAST_LIB_FILES print-SLOW_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  > $(SRAM_CLOCK_DIR)/flow_variables.txt
	for corner in FF:FAST SS:SLOW; do \
	  echo "sram clock: $${corner%%:*} session, log $(SRAM_CLOCK_DIR)/$${corner%%:*}.log"; \
	  SRAM_CORNER=$${corner%%:*} SRAM_DEF=$(abspath $(R13_RESULTS)/6_final.def) \
	    SRAM_SPEF=$(abspath $(R13_TIMING_RUN)/parasitics/$${corner%%:*}.spef) \
	    SRAM_LIBS="$$(sed -n "s/^$${corner#*:}_LIB_FILES: //p" $(SRAM_CLOCK_DIR)/flow_variables.txt)" \
	    SRAM_LEFS="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\): //p' $(SRAM_CLOCK_DIR)/flow_variables.txt)" \
	    PROJECT_DIR=$(CURDIR) $(R13_TIMER) scripts/sram_clock.tcl > $(SRAM_CLOCK_DIR)/$${corner%%:*}.log 2>&1 \
	    || { tail -20 $(SRAM_CLOCK_DIR)/$${corner%%:*}.log; exit 1; }; \
	done
	set -o pipefail; $(PYTHON) scripts/sram_clock.py $(SRAM_CLOCK_DIR)/FF.log $(SRAM_CLOCK_DIR)/SS.log \
	  | tee $(SRAM_CLOCK_DIR)/sram_clock.txt

measure-sram-clock-test:
	$(PYTHON) -m pytest -q tests/test_sram_clock.py
