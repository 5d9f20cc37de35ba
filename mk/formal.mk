# Formal proofs

PYTHON ?= python3
BUILD ?= build
FORMAL_DIR := $(BUILD)/formal

.PHONY: prove-fetch-age

# Prove mutant 7 of the draw equal to component_walk, with a control that must fail
prove-fetch-age:
	$(PYTHON) tb/formal/prove_fetch_age.py --out $(FORMAL_DIR) --threads 4
