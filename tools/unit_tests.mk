# Own unit benches of release 1.5's RTL, run by poppy

.PHONY: split-counter-test

# The split counter past two carries of its low half, then on a copy whose high half never takes
# the carry (the mutant that the locked bench cannot reach), which must fail
SPLIT_COUNTER_DIR = $(BUILD)/split_counter
split-counter-test:
	@mkdir -p $(SPLIT_COUNTER_DIR)
	@sed 's/increment \&\& low_full) begin/increment \&\& 1'"'"'b0) begin/' rtl/split_counter.sv > $(SPLIT_COUNTER_DIR)/split_counter_no_carry.sv
	@cmp -s rtl/split_counter.sv $(SPLIT_COUNTER_DIR)/split_counter_no_carry.sv && \
	  { echo "split-counter-test: the planted fault did not apply"; exit 1; } || true
	poppy sim tb/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/split_counter.sv tests/cases/split_counter_tb.sv \
	  --top split_counter_tb --timescale 1ns/1ps > $(SPLIT_COUNTER_DIR)/good.log 2>&1 || { tail -5 $(SPLIT_COUNTER_DIR)/good.log; exit 1; }
	@grep -q '^SPLIT COUNTER PASS' $(SPLIT_COUNTER_DIR)/good.log || { tail -5 $(SPLIT_COUNTER_DIR)/good.log; exit 1; }
	@grep '^SPLIT COUNTER' $(SPLIT_COUNTER_DIR)/good.log
	@if poppy sim tb/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv $(SPLIT_COUNTER_DIR)/split_counter_no_carry.sv \
	  tests/cases/split_counter_tb.sv --top split_counter_tb --timescale 1ns/1ps > $(SPLIT_COUNTER_DIR)/fault.log 2>&1; then \
	  echo "split-counter-test: FAIL, the bench passed the counter whose high half takes no carry"; exit 1; fi
	@grep -m2 'split counter:' $(SPLIT_COUNTER_DIR)/fault.log
	@echo "split-counter-test: PASS (the planted fault fails)"

.PHONY: reset-edges-test

# Each reset alone between edges of the other domain's clock, with the reset terms of the
# crossings watched for a change off their clock's edge, then on two copies whose terms take the
# asynchronous synchronizer output again (the pclk terms, then the clk terms), which must fail
RESET_EDGES_DIR = $(BUILD)/reset_edges
RESET_EDGES_SEED ?= 1
RESET_EDGES_FAULT_pclk = s/(apb_core_clear_n)/(apb_core_reset_n)/
RESET_EDGES_FAULT_clk = s/(core_apb_clear_n)/(core_apb_reset_n)/
reset_edges_sim = poppy sim -f tb/cells/files.f -f tb/macros/files.f -f $(1) tb/unit/reset_edges_tb.sv \
  --top reset_edges_tb --timescale 1ns/1ps --seed $(RESET_EDGES_SEED) > $(2) 2>&1

reset-edges-test:
	@mkdir -p $(RESET_EDGES_DIR)
	@echo "reset-edges-test: rtl/, seed $(RESET_EDGES_SEED)"
	@$(call reset_edges_sim,rtl/files.f,$(RESET_EDGES_DIR)/good.log) || { tail -5 $(RESET_EDGES_DIR)/good.log; exit 1; }
	@grep '^RESET EDGES' $(RESET_EDGES_DIR)/good.log || tail -5 $(RESET_EDGES_DIR)/good.log
	@grep -q '^RESET EDGES PASS' $(RESET_EDGES_DIR)/good.log || \
	  { grep -m 6 'FAIL at' $(RESET_EDGES_DIR)/good.log; echo "reset-edges-test: FAIL on rtl/"; exit 1; }
	@for kind in pclk clk; do \
	  mkdir -p $(RESET_EDGES_DIR)/$$kind; \
	  if [ $$kind = pclk ]; then fault='$(RESET_EDGES_FAULT_pclk)'; else fault='$(RESET_EDGES_FAULT_clk)'; fi; \
	  sed "$$fault" rtl/wadmal_pse.sv > $(RESET_EDGES_DIR)/$$kind/wadmal_pse.sv; \
	  if cmp -s rtl/wadmal_pse.sv $(RESET_EDGES_DIR)/$$kind/wadmal_pse.sv; then \
	    echo "reset-edges-test: the planted $$kind fault did not apply"; exit 1; fi; \
	  sed "s|^rtl/wadmal_pse.sv$$|$(RESET_EDGES_DIR)/$$kind/wadmal_pse.sv|" rtl/files.f > $(RESET_EDGES_DIR)/$$kind/files.f; \
	  $(call reset_edges_sim,$(RESET_EDGES_DIR)/$$kind/files.f,$(RESET_EDGES_DIR)/$$kind/fault.log); \
	  if ! grep -q '^RESET EDGES FAIL' $(RESET_EDGES_DIR)/$$kind/fault.log; then \
	    echo "reset-edges-test: FAIL, the bench passed the copy with the asynchronous $$kind terms"; exit 1; fi; \
	  echo "reset-edges-test: the copy with the asynchronous $$kind terms fails:"; \
	  grep -m 2 'FAIL at' $(RESET_EDGES_DIR)/$$kind/fault.log; \
	done
	@echo "reset-edges-test: PASS (the planted faults fail)"
