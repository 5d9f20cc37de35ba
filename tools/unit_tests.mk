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
