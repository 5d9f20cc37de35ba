# Loader and search unit bench

BUILD ?= build
PYTHON ?= python3
UNIT_SEARCH_DIR := $(BUILD)/unit_search
UNIT_SEARCH_TOP := loader_search_tb
UNIT_SEARCH_LOADER_RTL := rtl/cell_hash.sv rtl/hash_inserter.sv rtl/brick_loader.sv
UNIT_SEARCH_SEARCH_RTL := rtl/cell_hash.sv rtl/neighbor_cell.sv rtl/probe_sequencer.sv rtl/candidate_fetch.sv \
  rtl/distance_lane.sv rtl/neighbor_list.sv rtl/list_writer.sv rtl/neighbor_search.sv
UNIT_SEARCH_RTL := $(sort $(UNIT_SEARCH_LOADER_RTL) $(UNIT_SEARCH_SEARCH_RTL))
UNIT_SEARCH_FILES := $(UNIT_SEARCH_RTL) tb/unit/loader_search_sram.sv tb/unit/loader_search_tb.sv
UNIT_SEARCH_JOBS ?= 4
UNIT_SEARCH_LANES ?= 2 4 8
UNIT_SEARCH_CASES ?= workload full_table duplicates extremes sparse framing order resend
UNIT_SEARCH_CASE_DIR ?= tests/cases
UNIT_SEARCH_SEED ?= 3

# Four-state runs at the default LANES, shorter cases only
UNIT_SEARCH_SIM_CASES ?= duplicates framing

UNIT_SEARCH_EXPECT = $(foreach case,$(UNIT_SEARCH_CASES),$(UNIT_SEARCH_DIR)/expect/$(case)/check.hex)
UNIT_SEARCH_BINARIES = $(foreach lanes,$(UNIT_SEARCH_LANES),$(UNIT_SEARCH_DIR)/lanes$(lanes)/obj/V$(UNIT_SEARCH_TOP))

.PHONY: unit-search unit-search-lint unit-search-expect unit-search-run unit-search-sim

unit-search: unit-search-lint unit-search-run

# Lint both units at every lane count, and the bench
unit-search-lint:
	verilator --lint-only -Wall --top-module brick_loader $(UNIT_SEARCH_LOADER_RTL)
	@for lanes in $(UNIT_SEARCH_LANES); do \
	  echo "verilator --lint-only -Wall --top-module neighbor_search -GLANES=$$lanes"; \
	  verilator --lint-only -Wall --top-module neighbor_search -GLANES=$$lanes $(UNIT_SEARCH_SEARCH_RTL) || exit 1; \
	done
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(UNIT_SEARCH_TOP) $(UNIT_SEARCH_FILES)

# Expected lists, hash grids and event counts of each case from the reference model
unit-search-expect: $(UNIT_SEARCH_EXPECT)

$(UNIT_SEARCH_DIR)/expect/%/check.hex: $(UNIT_SEARCH_CASE_DIR)/%/beats.hex tb/unit/loader_search_expect.py $(wildcard model/*.py)
	$(PYTHON) tb/unit/loader_search_expect.py $(UNIT_SEARCH_CASE_DIR)/$* $(@D)

$(UNIT_SEARCH_DIR)/lanes%/obj/V$(UNIT_SEARCH_TOP): $(UNIT_SEARCH_FILES) tb/unit/loader_search.mk
	@mkdir -p $(UNIT_SEARCH_DIR)/lanes$*
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(UNIT_SEARCH_JOBS) --x-assign unique --x-initial unique \
	  --top-module $(UNIT_SEARCH_TOP) -GLANES=$* --Mdir $(@D) $(UNIT_SEARCH_FILES) \
	  > $(UNIT_SEARCH_DIR)/lanes$*/build.log 2>&1 || { tail -40 $(UNIT_SEARCH_DIR)/lanes$*/build.log; exit 1; }

# Every case at every lane count from a random start state; a run passes with exit 0,
# BENCH PASS last and no mismatch
unit-search-run: $(UNIT_SEARCH_BINARIES) $(UNIT_SEARCH_EXPECT)
	@mkdir -p $(UNIT_SEARCH_DIR)/logs
	@passed=0; failed=0; \
	  for lanes in $(UNIT_SEARCH_LANES); do \
	    for case in $(UNIT_SEARCH_CASES); do \
	      log=$(UNIT_SEARCH_DIR)/logs/$$case-lanes$$lanes.log; \
	      expect=$(UNIT_SEARCH_DIR)/expect/$$case; \
	      echo "unit-search $$case, LANES $$lanes"; \
	      $(UNIT_SEARCH_DIR)/lanes$$lanes/obj/V$(UNIT_SEARCH_TOP) +beats=$(UNIT_SEARCH_CASE_DIR)/$$case/beats.hex \
	        +lists=$$expect/lists.hex +grids=$$expect/grids.hex +check=$$expect/check.hex \
	        +seed=$(UNIT_SEARCH_SEED) +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEARCH_SEED) > $$log 2>&1; status=$$?; \
	      grep -E '^(CYCLES|MISMATCH)' $$log | head -12; \
	      if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	         && ! grep -qE 'MISMATCH|%Error|Assertion failed' $$log; then \
	        passed=$$((passed + 1)); \
	      else \
	        failed=$$((failed + 1)); tail -n 5 $$log; echo "unit-search $$case, LANES $$lanes: FAIL (log $$log)"; \
	      fi; \
	    done; \
	  done; \
	  echo "unit-search: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# Four-state runs; FOUR_STATE_SIM is the simulator command with its seed option, set in tools/
unit-search-sim: $(foreach case,$(UNIT_SEARCH_SIM_CASES),$(UNIT_SEARCH_DIR)/expect/$(case)/check.hex)
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "unit-search-sim: FOUR_STATE_SIM is not set"; exit 1; fi
	@mkdir -p $(UNIT_SEARCH_DIR)/four_state
	@for case in $(UNIT_SEARCH_SIM_CASES); do \
	    log=$(UNIT_SEARCH_DIR)/four_state/$$case.log; \
	    expect=$(UNIT_SEARCH_DIR)/expect/$$case; \
	    echo "unit-search-sim: case $$case"; \
	    $(FOUR_STATE_SIM) $(UNIT_SEARCH_FILES) --top $(UNIT_SEARCH_TOP) +beats=$(UNIT_SEARCH_CASE_DIR)/$$case/beats.hex \
	      +lists=$$expect/lists.hex +grids=$$expect/grids.hex +check=$$expect/check.hex > $$log 2>&1; status=$$?; \
	    grep -E '^(CYCLES|MISMATCH)' $$log | head -12; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -qE 'MISMATCH|Error|Assertion' $$log; then \
	      tail -n 5 $$log; echo "unit-search-sim: $$case failed, see $$log"; exit 1; \
	    fi; \
	    echo "unit-search-sim $$case: PASS"; \
	  done
