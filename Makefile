# Wadmal-PSE

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
SIGNOFF_CONFIG := signoff/wadmal_pse.toml

.PHONY: all ci signoff-function signoff-early signoff signoff-full clean help

all: ci

# Fragments by area
-include mk/model.mk
-include mk/bench.mk
-include mk/measure.mk
-include mk/records.mk
-include mk/formal.mk
-include mk/scatter.mk
-include mk/eco.mk
-include $(wildcard tb/unit/*.mk)
-include $(wildcard tools/*.mk)

# Function checks of the sign-off (lock, design, bench)
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Constraints and taps of the placed layout, before routing
EARLY_DEF ?= build/flow/results/asap7/wadmal_pse/base/3_3_place_gp.def
signoff-early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff/early -j 8

# Every result from a clean checkout: netlist, layout to GDS, hand-off views, the whole sign-off,
# the project's own measurements, the run records (cells by kind, worst paths), the read-back of
# the hand-off views and the proof of the routed netlist. Figures of this run are recorded in
# runs/signoff.csv.
signoff:
	$(MAKE) --no-print-directory synth layout handoff
	scripts/ci_steps.sh signoff-full measure xcheck records handoff-check equiv-route

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j 8 --record

help:
	@echo "make ci          everything that CI runs"
	@echo "make signoff     rebuild every result from a clean checkout and run the whole sign-off"

# Continuous integration, in order
CI_STEPS ?= model-test cases-check signoff-function synth place layout-checks floorplan-check equiv-place signoff-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)
