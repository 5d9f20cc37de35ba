# Wadmal-PSE

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
# rtl/, tb/ and design.json hold release 1.5's sources, release 1.4's function with the clock gates of
# a gated clock distribution and fixes of the hash and the reset crossings, laid out anew
# (tools/r15_layout.mk, flow/r15/). Each earlier release is built from them in a copy (mk/sources.mk):
# make r14-src takes back release 1.5's patches (eco/release-1.5/) in build/r14/src, make r14f-src
# takes back only its clock gates in build/r14f/src, make r13-src takes back
# release 1.4's patches (eco/release-1.4/) in build/r13/src, make r12-src also takes back release
# 1.3's (eco/release-1.3/) in build/r12/src, and make base-src applies release 1.0's patches
# (eco/release-1.0/) to that in build/base/src. Release 1.1 is the ECO'd layout of release 1.0, and
# release 1.2 is release 1.1's RTL on a new layout (tools/r12.mk, flow/r12/). Release 1.3 adds the
# HOLD control by a metal-only ECO of release 1.2's routed layout, and tools/r13.mk wires the
# change into release 1.2's spare cells. Release 1.4 mends the input's admit term by a metal-only
# ECO of release 1.3's routed layout, and tools/r14.mk wires it into the spares left. make synth
# is the synthesis of build/r12/src, the netlist of release 1.2 and the reference of release 1.1's
# ECO.
SIGNOFF_CONFIG := signoff/wadmal_pse_r15.toml
ECO_SIGNOFF_CONFIG := signoff/wadmal_pse_eco.toml
BASE_SIGNOFF_CONFIG := signoff/wadmal_pse.toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci signoff-function signoff-bench signoff-early signoff signoff-full signoff-steps signoff-eco-logic
.PHONY: signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-1.4 clean help
.PHONY: ci-steps-test

all: ci

# Fragments by area
-include mk/sources.mk
-include mk/model.mk
-include mk/bench.mk
-include mk/measure.mk
-include mk/measure_r12.mk
-include mk/records.mk
-include mk/formal.mk
-include mk/scatter.mk
-include mk/eco.mk
-include mk/eco_hold.mk
-include mk/eco_measure.mk
-include mk/r12.mk
-include mk/r13.mk
-include mk/r14.mk
-include mk/r15.mk
-include mk/measure_r13.mk
-include mk/measure_r14.mk
-include mk/measure_r15.mk
-include mk/measure_activity.mk
-include mk/gate_shares.mk
-include mk/drc_die.mk
-include mk/drc_cell.mk
-include mk/lockstep.mk
-include $(wildcard tb/unit/*.mk)
-include $(wildcard tools/*.mk)

# Function checks of the sign-off (lock, design, bench, mutants, coverage) on release 1.5's rtl/ and tb/
SIGNOFF_FUNCTION_JOBS ?= 4
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/function

# Release 1.2's function checks on its copy without the mutants, into a folder of its own
signoff-bench: r12-src
	signoff run $(R12_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_FUNCTION_JOBS) --out $(BUILD)/signoff/bench

# Constraints and taps of the placed layout, before routing
EARLY_DEF ?= build/flow/results/asap7/wadmal_pse/base/3_3_place_gp.def
signoff-early: $(EARLY_DEF)
	signoff run $(BASE_SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

# The ECO's layout against its start and the synthesis of release 1.1's RTL
signoff-eco-logic: eco-layout synth
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen,equiv,crossings,structure --out $(BUILD)/signoff/eco_logic -j $(SIGNOFF_JOBS)

# Every result from a clean checkout: release 1.0's netlist and layout, release 1.1's ECO and
# release 1.2's layout, each checked equal to its release, release 1.3's and 1.4's copies,
# syntheses and ECOs, each checked equal to its release, then release 1.5's synthesis and its layout
# in release 1.4's pin frame, the hand-off views, the whole sign-off, the project's own
# measurements, the run records, the read-back of the hand-off views, the proof of the routed netlist
# and the lockstep run against release 1.4. Figures of this run are recorded in runs/signoff.csv.
signoff:
	$(MAKE) --no-print-directory base-synth layout eco-base-check synth eco-layout eco-layout-check r12-layout \
	  r12-layout-check r13-src r13-synth r13-layout r13-layout-check r13-report r14-src r14-synth r14-layout \
	  r14-layout-check r14-report r14f-src r15-synth r15-layout
	$(MAKE) --no-print-directory signoff-r15-steps

# Release 1.4's whole sign-off and measurements on its layout, as it was released, on the build of
# make signoff
signoff-release-1.4:
	$(MAKE) --no-print-directory base-synth layout eco-base-check synth eco-layout eco-layout-check r12-layout \
	  r12-layout-check r13-src r13-synth r13-layout r13-layout-check r13-report r14-src r14-synth r14-layout \
	  r14-layout-check r14-report
	$(MAKE) --no-print-directory signoff-r14-steps

# Release 1.3's whole sign-off and measurements on its layout, as it was released, on the build of
# make signoff
signoff-release-1.3:
	$(MAKE) --no-print-directory base-synth layout eco-base-check synth eco-layout eco-layout-check r12-layout \
	  r12-layout-check r13-src r13-synth r13-layout r13-layout-check r13-report
	$(MAKE) --no-print-directory signoff-r13-steps SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG)

# Release 1.2's whole sign-off and measurements on its layout, as it was released, on the build of
# make signoff
signoff-release-1.2:
	$(MAKE) --no-print-directory base-synth layout eco-base-check synth eco-layout eco-layout-check r12-layout \
	  r12-layout-check
	$(MAKE) --no-print-directory handoff $(R12_MEASURE_VARS)
	$(MAKE) --no-print-directory signoff-r12-steps SIGNOFF_CONFIG=$(R12_SIGNOFF_CONFIG) $(R12_MEASURE_VARS)

# Release 1.1's whole sign-off and measurements on the ECO'd layout, as it was released
signoff-release-1.1:
	$(MAKE) --no-print-directory base-synth layout eco-base-check synth eco-layout eco-layout-check
	$(MAKE) --no-print-directory handoff $(ECO_MEASURE_VARS)
	$(MAKE) --no-print-directory signoff-steps SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) $(ECO_MEASURE_VARS)

signoff-steps:
	scripts/ci_steps.sh signoff-full measure xcheck records handoff-check equiv-route

# Release 1.0 from the base layout, which equals the release's
signoff-release-1.0:
	$(MAKE) --no-print-directory base-synth layout eco-base-check
	signoff run $(BASE_SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/release-1.0

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

help:
	@echo "make ci          everything that CI runs"
	@echo "make signoff     rebuild every result from a clean checkout and run the whole sign-off"

# Continuous integration in three lanes of 8, 4 and 4 threads. The layout lane rebuilds releases
# 1.0 and 1.1, places release 1.2 and places release 1.5 in release 1.1's pin frame, whose signal
# pins equal release 1.4's (tests/r12/def_pins.py compares them), since CI does not rebuild release
# 1.4's layout. The function lane runs the sign-off's function checks on release 1.5's rtl/ and tb/.
# The check lane runs the tests, then the checks that read the other lanes' results, each after the
# step that makes them: the proofs of the placed netlists of releases 1.0, 1.2 and 1.5, the ECO
# checks of release 1.1, the pin moves of releases 1.3 and 1.4 on release 1.2's placed layout with
# the proof of release 1.4's, release 1.5's proofs against its RTL and release 1.4's, the root gate's
# loads and the lockstep run. Release 1.2's and 1.4's mutants and their own function checks are
# left to make signoff-release-1.2 and -1.4.
CI_THREADS ?= 8
CI_SIDE_THREADS ?= 4
CI_R15_PIN_FRAME = $(LAYOUT_WORK)/results/asap7/wadmal_pse/eco/6_final.def
# CI runs the floor bricks at the built LANES alone; make signoff runs 2, 4 and 8
CI_FLOOR_LANES = 2
ci_pins = LAYOUT_CORES=$(1) R12_CORES=$(1) R15_CORES=$(1) SYNTH_THREADS=$(1) EQ_THREADS=$(1) R15_EQ_THREADS=$(1) \
  SIGNOFF_JOBS=$(1) SIGNOFF_FUNCTION_JOBS=$(1) R15_PIN_FRAME=$(CI_R15_PIN_FRAME) FLOOR_LANES=$(CI_FLOOR_LANES)
CI_STEPS ?= r12-src base-synth place layout-checks floorplan-check layout eco-base-check synth eco-layout \
  eco-layout-check r12-place-gp r15-synth r15-place-gp signoff-early-r15
CI_FUNCTION_STEPS ?= signoff-function
CI_CHECK_STEPS ?= model-test cases-check drc-windows-test drc-cell-test measure-r12-test measure-r13-test r13-test \
  clock-activity-test measure-hold-offset-test measure-sram-clock-test ci-steps-test r15-ungate-test split-counter-test \
  reset-edges-test floor-test \
  r14-src r14-synth lockstep after:r12-src signoff-bench \
  after:place equiv-place after:eco-layout signoff-eco-logic after:r12-place-gp \
  equiv-place-r12 r13-placed-edit r14-placed-edit equiv-r14-placed prove-held-terms \
  after:r15-synth r15-root-loads r15-equiv after:r15-place-gp equiv-place-r15

ci:
	scripts/ci_steps.sh --make "$(call ci_pins,$(CI_THREADS))" \
	  --side "$(CI_FUNCTION_STEPS)" --side-log $(BUILD)/ci/function.log --side-make "$(call ci_pins,$(CI_SIDE_THREADS))" \
	  --side "$(CI_CHECK_STEPS)" --side-log $(BUILD)/ci/check.log --side-make "$(call ci_pins,$(CI_SIDE_THREADS))" \
	  $(CI_STEPS)

# Tests of the lanes
ci-steps-test:
	$(PYTHON) -m pytest -q tests/test_ci_steps.py
