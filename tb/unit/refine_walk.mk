# Refinement and walk unit testbench

UNIT_REFINE_DIR := $(BUILD)/unit_refine
UNIT_REFINE_TOP := refine_walk_tb
UNIT_REFINE_RTL := rtl/label_vote.sv rtl/plane_score.sv rtl/plane_select.sv rtl/label_refine.sv \
  rtl/visited_map.sv rtl/walk_slots.sv rtl/walk_queue.sv rtl/component_walk.sv
UNIT_REFINE_FILES := $(UNIT_REFINE_RTL) tb/unit/refine_walk_tb.sv
UNIT_REFINE_BINARY := $(UNIT_REFINE_DIR)/obj/V$(UNIT_REFINE_TOP)
UNIT_REFINE_JOBS ?= 4
UNIT_REFINE_CASES ?= workload full_table duplicates extremes sparse cfg_p0 cfg_p1 cfg_p15_w0 cfg_w255 \
  framing order resend view_corner

# Runs: every case with the output always ready, one case with random backpressure and one
# with a reset in mid-refinement and in mid-walk
UNIT_REFINE_STALL_CASE ?= workload
UNIT_REFINE_STALL ?= 40
UNIT_REFINE_RESET_ARGS ?= +reset_refine=5000 +reset_walk=1500 +stall=20
UNIT_REFINE_SEED ?= 7
UNIT_REFINE_SIM_CASES ?= cfg_p1 duplicates

UNIT_REFINE_IMAGES = $(foreach case,$(UNIT_REFINE_CASES),$(UNIT_REFINE_DIR)/images/$(case)/labels.hex)
UNIT_REFINE_SIM_IMAGES = $(foreach case,$(UNIT_REFINE_SIM_CASES),$(UNIT_REFINE_DIR)/images/$(case)/labels.hex)

.PHONY: unit-refine unit-refine-lint unit-refine-images unit-refine-run unit-refine-sim

unit-refine: unit-refine-lint unit-refine-run

unit-refine-lint:
	verilator --lint-only -Wall --top-module label_refine rtl/label_vote.sv rtl/plane_score.sv \
	  rtl/plane_select.sv rtl/label_refine.sv
	verilator --lint-only -Wall --top-module component_walk rtl/visited_map.sv rtl/walk_slots.sv \
	  rtl/walk_queue.sv rtl/component_walk.sv
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(UNIT_REFINE_TOP) $(UNIT_REFINE_FILES)

# Memory images of each case from the reference model
unit-refine-images: $(UNIT_REFINE_IMAGES)

$(UNIT_REFINE_DIR)/images/%/labels.hex: tests/cases/%/beats.hex tests/cases/%/expect.hex tests/cases/%/meta.hex \
  tb/unit/refine_walk_images.py $(wildcard model/*.py)
	$(PYTHON) tb/unit/refine_walk_images.py tests/cases/$* $(@D)

$(UNIT_REFINE_DIR)/files.f: $(UNIT_REFINE_FILES)
	@mkdir -p $(UNIT_REFINE_DIR)
	@printf '%s\n' $(UNIT_REFINE_FILES) > $@

$(UNIT_REFINE_BINARY): $(UNIT_REFINE_DIR)/files.f
	verilator --binary --timing --assert --timescale 1ns/1ps \
	  -j $(UNIT_REFINE_JOBS) --top-module $(UNIT_REFINE_TOP) --Mdir $(UNIT_REFINE_DIR)/obj \
	  -f $(UNIT_REFINE_DIR)/files.f > $(UNIT_REFINE_DIR)/build.log 2>&1 \
	  || { tail -40 $(UNIT_REFINE_DIR)/build.log; exit 1; }

# Each run passes only with BENCH PASS, exit 0 and no mismatch or error in its log
unit-refine-run: $(UNIT_REFINE_BINARY) $(UNIT_REFINE_IMAGES) \
  $(UNIT_REFINE_DIR)/images/$(UNIT_REFINE_STALL_CASE)/labels.hex
	@mkdir -p $(UNIT_REFINE_DIR)/logs
	@passed=0; failed=0; \
	  for run in $(UNIT_REFINE_CASES) stall resets; do \
	    case $$run in \
	      stall) case=$(UNIT_REFINE_STALL_CASE); args="+stall=$(UNIT_REFINE_STALL)";; \
	      resets) case=$(UNIT_REFINE_STALL_CASE); args="$(UNIT_REFINE_RESET_ARGS)";; \
	      *) case=$$run; args="";; \
	    esac; \
	    log=$(UNIT_REFINE_DIR)/logs/$$run.log; \
	    echo "unit-refine $$run: case $$case $$args"; \
	    $(UNIT_REFINE_BINARY) +case=tests/cases/$$case +images=$(UNIT_REFINE_DIR)/images/$$case $$args \
	      +verilator+seed+$(UNIT_REFINE_SEED) > $$log 2>&1; status=$$?; \
	    grep -E '^(reset|brick|FIGURE|MISMATCH)' $$log | head -12; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'MISMATCH|%Error|Assertion failed' $$log; then \
	      passed=$$((passed + 1)); echo "unit-refine $$run: PASS"; \
	    else \
	      failed=$$((failed + 1)); tail -n 5 $$log; echo "unit-refine $$run: FAIL (log $$log)"; \
	    fi; \
	  done; \
	  echo "unit-refine: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# Four-state runs; FOUR_STATE_SIM is the simulator command with its seed option, set in tools/
unit-refine-sim: $(UNIT_REFINE_SIM_IMAGES)
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "unit-refine-sim: FOUR_STATE_SIM is not set"; exit 1; fi
	@mkdir -p $(UNIT_REFINE_DIR)/four_state
	@for case in $(UNIT_REFINE_SIM_CASES); do \
	    log=$(UNIT_REFINE_DIR)/four_state/$$case.log; \
	    echo "unit-refine-sim: case $$case"; \
	    $(FOUR_STATE_SIM) $(UNIT_REFINE_FILES) --top $(UNIT_REFINE_TOP) \
	      +case=tests/cases/$$case +images=$(UNIT_REFINE_DIR)/images/$$case +stall=20 > $$log 2>&1; status=$$?; \
	    grep -E '^(brick|FIGURE|MISMATCH)' $$log | head -12; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -qE 'MISMATCH|Error|Assertion' $$log; then \
	      tail -n 5 $$log; echo "unit-refine-sim: $$case failed, see $$log"; exit 1; \
	    fi; \
	    echo "unit-refine-sim $$case: PASS"; \
	  done
