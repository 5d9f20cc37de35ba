# Top-level testbench

# Release 1.2's bench on its copy (mk/sources.mk). Other releases' targets give their own copies.
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := wadmal_pse_tb
BENCH_NAMES := tb/pse_apb_master.sv tb/pse_port_monitor.sv tb/wadmal_pse_tb.sv
BENCH_FILES := $(addprefix $(R12_SRC)/,$(BENCH_NAMES))
BENCH_LISTS := tb/cells/files.f tb/macros/files.f $(R12_SRC)/files.f
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS := 0.938
BENCH_JOBS ?= 4

# Runs: each name stands for one plusargs entry of the sign-off
BENCH_RUNS := workload table surface config errors apb resets sweep order order_resets
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_table := +test=table +seed=2
BENCH_ARGS_surface := +test=surface +seed=3
BENCH_ARGS_config := +test=config +seed=4
BENCH_ARGS_errors := +test=errors +seed=5
BENCH_ARGS_apb := +test=apb +seed=6
BENCH_ARGS_resets := +test=resets +seed=7
BENCH_ARGS_sweep := +test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8
BENCH_ARGS_order := +test=order +seed=9
BENCH_ARGS_order_resets := +test=order_resets +seed=10

BENCH_SOURCES = $(BENCH_FILES) $(BENCH_LISTS) $(foreach list,$(BENCH_LISTS),$(shell cat $(list) 2>/dev/null))

.PHONY: bench bench-build bench-run bench-list

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	  $(foreach list,$(BENCH_LISTS),-f $(list)) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run one entry; it passes only on a last line of BENCH PASS with no failure printed before it.
# Lines that start with '- ' are the simulator's own closing report.
bench-run: $(BENCH_BINARY)
	@test -n "$(BENCH_ARGS_$(RUN))" || { echo "bench-run: unknown RUN '$(RUN)', one of: $(BENCH_RUNS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	@echo "bench $(RUN): $(BENCH_ARGS_$(RUN))"
	@start=$$(date +%s.%N); \
	  ./$(BENCH_BINARY) $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$(RUN).log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  grep -E '^(FIGURE|run )' $(BENCH_DIR)/logs/$(RUN).log; \
	  awk -v s=$$start -v e=$$end -v r=$(RUN) 'BEGIN { printf "bench %s: %.1f s wall\n", r, e - s }'; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(BENCH_DIR)/logs/$(RUN).log | tail -n 1)" != "BENCH PASS" ] \
	     || grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $(BENCH_DIR)/logs/$(RUN).log; then \
	    grep -E 'BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/logs/$(RUN).log | head -20; \
	    tail -n 3 $(BENCH_DIR)/logs/$(RUN).log; \
	    echo "bench $(RUN): FAIL (log $(BENCH_DIR)/logs/$(RUN).log)"; exit 1; \
	  fi; \
	  echo "bench $(RUN): PASS"

# Every run; all are tried, and any failure fails the target
bench: $(BENCH_BINARY)
	@failed=""; \
	  for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-run RUN=$$run || failed="$$failed $$run"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "bench: failed runs:$$failed"; exit 1; fi; \
	  echo "bench: all $(words $(BENCH_RUNS)) runs passed"

# The plusargs entries, one a line
bench-list:
	@$(foreach run,$(BENCH_RUNS),echo '$(BENCH_ARGS_$(run))';)
