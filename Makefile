# Wadmal-PSE

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
# rtl/ and tb/ hold release 1.1, whose layout is the ECO'd layout of release 1.0, judged with its
# own configuration. Release 1.0's RTL is kept as patches (eco/release-1.0/) that make base-src
# applies to a copy in build/base/src; make base-synth layout rebuilds its layout, the base of
# the ECO, which release 1.0's configuration judges. make synth is the synthesis of rtl/, the
# reference of the ECO's proofs.
SIGNOFF_CONFIG := signoff/wadmal_pse_eco.toml
BASE_SIGNOFF_CONFIG := signoff/wadmal_pse.toml

.PHONY: all ci signoff-function signoff-early signoff signoff-full signoff-steps signoff-eco-logic
.PHONY: signoff-release-1.0 clean help

all: ci

# Fragments by area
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
-include mk/drc_die.mk
-include $(wildcard tb/unit/*.mk)
-include $(wildcard tools/*.mk)

# Function checks of the sign-off (lock, design, bench)
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4

# Constraints and taps of the placed layout, before routing
EARLY_DEF ?= build/flow/results/asap7/wadmal_pse/base/3_3_place_gp.def
signoff-early: $(EARLY_DEF)
	signoff run $(BASE_SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff/early -j 8

# The ECO's layout against its start and the synthesis of rtl/
signoff-eco-logic: eco-layout synth
	signoff run $(SIGNOFF_CONFIG) --only frozen,equiv,crossings,structure --out $(BUILD)/signoff/eco_logic -j 8

# Every result from a clean checkout: the release-1.0 netlist and layout, checked equal to the
# release's, the ECO to release 1.1's GDS, also checked equal to the release's, hand-off views, the
# whole sign-off of release 1.1, the project's own measurements, the run records, the read-back of
# the hand-off views and the proof of the routed netlist, all on the ECO'd layout. Figures of this run are recorded in runs/signoff.csv.
signoff:
	$(MAKE) --no-print-directory base-synth layout eco-base-check synth eco-layout eco-layout-check
	$(MAKE) --no-print-directory handoff $(ECO_MEASURE_VARS)
	$(MAKE) --no-print-directory signoff-steps $(ECO_MEASURE_VARS)

signoff-steps:
	scripts/ci_steps.sh signoff-full measure xcheck records handoff-check equiv-route

# Release 1.0 from the base layout, which equals the release's
signoff-release-1.0:
	$(MAKE) --no-print-directory base-synth layout eco-base-check
	signoff run $(BASE_SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/release-1.0

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j 8 --record

help:
	@echo "make ci          everything that CI runs"
	@echo "make signoff     rebuild every result from a clean checkout and run the whole sign-off"

# Continuous integration: the layout's steps in order, and beside them the model's tests and the
# sign-off's function checks, which read no layout
CI_SIDE_STEPS ?= model-test cases-check drc-windows-test signoff-function
CI_STEPS ?= base-synth place layout-checks floorplan-check equiv-place signoff-early layout eco-base-check \
  eco-layout eco-layout-check signoff-eco-logic

ci:
	scripts/ci_steps.sh --side "$(CI_SIDE_STEPS)" --side-log $(BUILD)/ci/side.log $(CI_STEPS)
