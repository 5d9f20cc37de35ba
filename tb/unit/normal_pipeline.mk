# Normal pipeline unit testbench

UNIT_NORMAL_DIR := $(BUILD)/unit_normal
UNIT_NORMAL_TOP := normal_pipeline_tb
UNIT_NORMAL_RTL := rtl/rsqrt_seed_table.sv rtl/multiplier_18x18.sv rtl/squarer_18.sv rtl/renormalizer.sv \
  rtl/covariance_accumulator.sv rtl/matrix_square_loop.sv rtl/rsqrt_unit.sv \
  rtl/normal_orient.sv rtl/normal_pipeline.sv
UNIT_NORMAL_FILES := $(UNIT_NORMAL_RTL) tb/unit/normal_pipeline_tb.sv
UNIT_NORMAL_BINARY := $(UNIT_NORMAL_DIR)/obj/V$(UNIT_NORMAL_TOP)
UNIT_NORMAL_JOBS ?= 4

# Runs: full input rate, then random gaps in list_valid
UNIT_NORMAL_RUNS := full gaps
UNIT_NORMAL_ARGS_full :=
UNIT_NORMAL_ARGS_gaps := +gaps +seed=7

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

# Each run passes only when its last line is BENCH PASS
unit-normal: unit-normal-table unit-normal-lint $(UNIT_NORMAL_BINARY)
	@for run in $(UNIT_NORMAL_RUNS); do \
	  case $$run in full) args="$(UNIT_NORMAL_ARGS_full)";; gaps) args="$(UNIT_NORMAL_ARGS_gaps)";; esac; \
	  echo "unit-normal $$run: $$args"; \
	  $(UNIT_NORMAL_BINARY) $$args > $(UNIT_NORMAL_DIR)/$$run.log 2>&1; \
	  grep -E '^(ERROR|FIGURE|BENCH|normal_pipeline_tb)|Assertion|%Error' $(UNIT_NORMAL_DIR)/$$run.log | head -30; \
	  test "$$(tail -n 1 $(UNIT_NORMAL_DIR)/$$run.log)" = "BENCH PASS" \
	    || { echo "unit-normal $$run failed, see $(UNIT_NORMAL_DIR)/$$run.log"; exit 1; }; \
	done
