# Four-state simulation with Poppy: no control output unknown after reset

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_LISTS ?= tb/cells/files.f tb/macros/files.f $(R12_SRC)/files.f
XCHECK_BENCH ?= $(addprefix $(R12_SRC)/,$(BENCH_NAMES))
XCHECK_THREADS ?= 4

.PHONY: xcheck

# The bench's xcheck run resets from unknown state, then checks every control output on every edge
xcheck: $(XCHECK_LISTS) $(XCHECK_BENCH)
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: four-state run of wadmal_pse_tb +test=xcheck"
	@poppy sim $(foreach list,$(XCHECK_LISTS),-f $(list)) $(XCHECK_BENCH) --top wadmal_pse_tb \
	  --timescale 1ns/1ps --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
	  +test=xcheck +period_ns=0.938 > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -E '^(\[|run |BENCH)' $(XCHECK_DIR)/xcheck.log | tail -n 8; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(XCHECK_DIR)/xcheck.log | tail -n 1)" != "BENCH PASS" ] \
	     || grep -qE 'BENCH FAIL' $(XCHECK_DIR)/xcheck.log; then \
	    grep -E 'BENCH FAIL|error|rror:' $(XCHECK_DIR)/xcheck.log | head -20; \
	    echo "xcheck: FAIL (exit $$status, log $(XCHECK_DIR)/xcheck.log)"; exit 1; \
	  fi; \
	  echo "xcheck: PASS"

# Release 1.3's bench runs (mk/r13.mk) in four states with Poppy, on the copy
R13_POPPY_DIR := $(BUILD)/r13/poppy
R13_POPPY_SOURCES = -f tb/cells/files.f -f tb/macros/files.f -f $(BUILD)/r13/src/files.f \
  $(addprefix $(BUILD)/r13/src/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)

.PHONY: r13-bench-poppy

r13-bench-poppy: $(BUILD)/r13/src/files.f
	@mkdir -p $(R13_POPPY_DIR)
	@failed=""; \
	  $(foreach run,$(R13_BENCH_RUNS), \
	    start=$$(date +%s.%N); \
	    poppy sim $(R13_POPPY_SOURCES) --top wadmal_pse_tb --timescale 1ns/1ps --threads $(XCHECK_THREADS) \
	      --build-threads $(XCHECK_THREADS) $(BENCH_ARGS_$(run)) +period_ns=0.938 > $(R13_POPPY_DIR)/$(run).log 2>&1; \
	    status=$$?; \
	    wall=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(R13_POPPY_DIR)/$(run).log | tail -n 1)" = "BENCH PASS" ] \
	       && ! grep -q 'BENCH FAIL' $(R13_POPPY_DIR)/$(run).log; then \
	      echo "r13-bench-poppy $(run): PASS, $$wall s wall"; \
	    else \
	      grep -m 5 'BENCH FAIL' $(R13_POPPY_DIR)/$(run).log; \
	      echo "r13-bench-poppy $(run): FAIL (log $(R13_POPPY_DIR)/$(run).log)"; failed="$$failed $(run)"; \
	    fi;) \
	  if [ -n "$$failed" ]; then echo "r13-bench-poppy: failed runs:$$failed"; exit 1; fi; \
	  echo "r13-bench-poppy: all $(words $(R13_BENCH_RUNS)) runs passed"

# Release 1.4's bench runs (mk/r14.mk) in four states with Poppy, on the copy; one run with
# R14_POPPY_RUNS="dropped_bricks"
R14_POPPY_DIR := $(BUILD)/r14/poppy
R14_POPPY_RUNS ?= $(R14_BENCH_RUNS)
R14_POPPY_SOURCES = -f tb/cells/files.f -f tb/macros/files.f -f $(BUILD)/r14/src/files.f \
  $(addprefix $(BUILD)/r14/src/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)

.PHONY: r14-bench-poppy

r14-bench-poppy: $(BUILD)/r14/src/files.f
	@mkdir -p $(R14_POPPY_DIR)
	@failed=""; \
	  $(foreach run,$(R14_POPPY_RUNS), \
	    start=$$(date +%s.%N); \
	    poppy sim $(R14_POPPY_SOURCES) --top wadmal_pse_tb --timescale 1ns/1ps --threads $(XCHECK_THREADS) \
	      --build-threads $(XCHECK_THREADS) $(BENCH_ARGS_$(run)) +period_ns=0.938 > $(R14_POPPY_DIR)/$(run).log 2>&1; \
	    status=$$?; \
	    wall=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(R14_POPPY_DIR)/$(run).log | tail -n 1)" = "BENCH PASS" ] \
	       && ! grep -q 'BENCH FAIL' $(R14_POPPY_DIR)/$(run).log; then \
	      echo "r14-bench-poppy $(run): PASS, $$wall s wall"; \
	    else \
	      grep -m 5 'BENCH FAIL' $(R14_POPPY_DIR)/$(run).log; \
	      echo "r14-bench-poppy $(run): FAIL (log $(R14_POPPY_DIR)/$(run).log)"; failed="$$failed $(run)"; \
	    fi;) \
	  if [ -n "$$failed" ]; then echo "r14-bench-poppy: failed runs:$$failed"; exit 1; fi; \
	  echo "r14-bench-poppy: all $(words $(R14_POPPY_RUNS)) runs passed"
