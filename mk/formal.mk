# Formal proofs

PYTHON ?= python3
BUILD ?= build
FORMAL_DIR := $(BUILD)/formal

.PHONY: prove-fetch-age

# Prove mutant 7 of the draw equal to component_walk, with a control that must fail
prove-fetch-age:
	$(PYTHON) tb/formal/prove_fetch_age.py --out $(FORMAL_DIR) --threads 4

.PHONY: prove-held-terms

# Prove HELD without its result-beat term and without its input-buffer term equal to the HELD
# of releases 1.3 and 1.4, and release 1.4's admit term equal to release 1.3's for a source
# without one-beat bricks, each with a control that must fail
prove-held-terms: r13-src r14-src
	$(PYTHON) tb/formal/prove_held_terms.py --release 1.3 --sources $(BUILD)/r13/src --out $(BUILD)/formal_held \
	  --threads 4
	$(PYTHON) tb/formal/prove_held_terms.py --release 1.4 --sources $(BUILD)/r14/src --baseline $(BUILD)/r13/src \
	  --out $(BUILD)/formal_held_r14 --threads 4
