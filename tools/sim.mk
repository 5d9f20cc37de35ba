# Four-state simulation with Poppy: no control output unknown after reset

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_LISTS ?= tb/cells/files.f tb/macros/files.f rtl/files.f
XCHECK_BENCH ?= tb/pse_apb_master.sv tb/pse_port_monitor.sv tb/wadmal_pse_tb.sv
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
