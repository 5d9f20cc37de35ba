# Normal pipeline unit testbench

UNIT_NORMAL_DIR := $(BUILD)/unit_normal
UNIT_NORMAL_TOP := normal_pipeline_tb
UNIT_NORMAL_RTL := rtl/rsqrt_seed_table.sv rtl/multiplier_18x18.sv rtl/squarer_18.sv rtl/renormalizer.sv \
  rtl/covariance_accumulator.sv rtl/matrix_square_loop.sv rtl/rsqrt_unit.sv \
  rtl/normal_orient.sv rtl/normal_pipeline.sv
UNIT_NORMAL_FILES := $(UNIT_NORMAL_RTL) tb/unit/normal_pipeline_tb.sv
UNIT_NORMAL_BINARY := $(UNIT_NORMAL_DIR)/obj/V$(UNIT_NORMAL_TOP)
UNIT_NORMAL_JOBS ?= 4

# Runs: full input rate, random gaps in list_valid, and a reset in mid-traffic
UNIT_NORMAL_RUNS := full gaps reset
UNIT_NORMAL_ARGS_full :=
UNIT_NORMAL_ARGS_gaps := +gaps +seed=7
UNIT_NORMAL_ARGS_reset := +gaps +seed=11 +reset_at=1500

.PHONY: unit-normal unit-normal-lint unit-normal-table

unit-normal-table:
	$(PYTHON) scripts/gen_rsqrt_table.py --check

unit-normal-lint:
	verilator --lint-only -Wall --top-module normal_pipeline $(UNIT_NORMAL_RTL)

$(UNIT_NORMAL_DIR)/files.f: $(UNIT_NORMAL_FILES)
	@mkdir -p $(UNIT_NORMAL_DIR)
	@printf '%s\n' $(UNIT_NORMAL_FILES) > $@

$(UNIT_NORMAL_BINARY): $(UNIT_NORMAL_DIR)/files.f
	verilator --binary --timing --assert --timescale 1ns/1ps \
	  -j $(UNIT_NORMAL_JOBS) --top-module $(UNIT_NORMAL_TOP) --Mdir $(UNIT_NORMAL_DIR)/obj \
	  -f $(UNIT_NORMAL_DIR)/files.f > $(UNIT_NORMAL_DIR)/build.log 2>&1 \
	  || { tail -40 $(UNIT_NORMAL_DIR)/build.log; exit 1; }

# Each run passes when it exits cleanly, its last line but the simulator's
# own report lines is BENCH PASS and no failure was printed before it
unit-normal: unit-normal-table unit-normal-lint $(UNIT_NORMAL_BINARY)
	@for run in $(UNIT_NORMAL_RUNS); do \
	  case $$run in \
	    full) args="$(UNIT_NORMAL_ARGS_full)";; \
	    gaps) args="$(UNIT_NORMAL_ARGS_gaps)";; \
	    reset) args="$(UNIT_NORMAL_ARGS_reset)";; \
	  esac; \
	  log=$(UNIT_NORMAL_DIR)/$$run.log; \
	  echo "unit-normal $$run: $$args"; \
	  $(UNIT_NORMAL_BINARY) $$args > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(ERROR|FIGURE|BENCH|normal_pipeline_tb)|Assert|%Error' $$log | head -30; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] \
	     || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "unit-normal $$run: FAIL (log $$log)"; exit 1; \
	  fi; \
	  echo "unit-normal $$run: PASS"; \
	done
