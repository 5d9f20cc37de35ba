# Control unit bench

BUILD ?= build
VERILATOR ?= verilator
UNIT_CONTROL_DIR := $(BUILD)/unit_control
UNIT_CONTROL_SEEDS ?= 1 2 3

# The control units, ports and wrappers; the bench supplies the five processing units
UNIT_CONTROL_RTL := \
	rtl/synchronizer.sv \
	rtl/reset_synchronizer.sv \
	rtl/clock_gate.sv \
	rtl/sram_256x128.sv \
	rtl/sram_256x256.sv \
	rtl/sram_256x32.sv \
	rtl/config_sync.sv \
	rtl/status_sync.sv \
	rtl/apb_regs.sv \
	rtl/point_input_port.sv \
	rtl/result_output_port.sv \
	rtl/split_counter.sv \
	rtl/engine_control.sv \
	rtl/wadmal_pse.sv

UNIT_CONTROL_MODELS := $(shell cat tb/macros/files.f tb/cells/files.f)
UNIT_CONTROL_SOURCES := $(UNIT_CONTROL_RTL) $(UNIT_CONTROL_MODELS) tb/unit/control_tb.sv

# The bench's stand-ins reuse the unit names and leave most inputs unread. The bench drives
# the ports with nonblocking assignments from its tasks and waits for random times.
UNIT_CONTROL_BENCH_WAIVERS := -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-INITIALDLY -Wno-ZERODLY

# Keep the bench's long initial block in one C++ function: split in parts, Verilator 5.046
# loses the join state of a fork that the parts share and the C++ does not compile.
UNIT_CONTROL_BENCH_OPTIONS := --output-split-cfuncs 0

.PHONY: unit-control unit-control-lint unit-control-run unit-control-sim

unit-control: unit-control-lint unit-control-run

# Lint the whole design, with every unit in rtl/files.f
unit-control-lint:
	@mkdir -p $(UNIT_CONTROL_DIR)
	@echo "unit-control: lint of wadmal_pse"
	$(VERILATOR) --lint-only -Wall --top-module wadmal_pse -f rtl/files.f $(UNIT_CONTROL_MODELS) \
		> $(UNIT_CONTROL_DIR)/lint.log 2>&1; status=$$?; cat $(UNIT_CONTROL_DIR)/lint.log; exit $$status

$(UNIT_CONTROL_DIR)/verilator/Vcontrol_tb: $(UNIT_CONTROL_SOURCES) tb/unit/control.mk
	@mkdir -p $(UNIT_CONTROL_DIR)
	@echo "unit-control: building the bench"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 --top-module control_tb $(UNIT_CONTROL_BENCH_WAIVERS) $(UNIT_CONTROL_BENCH_OPTIONS) \
		--x-assign unique --x-initial unique -Mdir $(UNIT_CONTROL_DIR)/verilator $(UNIT_CONTROL_SOURCES) \
		> $(UNIT_CONTROL_DIR)/build.log 2>&1 || { cat $(UNIT_CONTROL_DIR)/build.log; exit 1; }

# Run from random start states; each run must end with the pass line
unit-control-run: $(UNIT_CONTROL_DIR)/verilator/Vcontrol_tb
	@for seed in $(UNIT_CONTROL_SEEDS); do \
		echo "unit-control: run with seed $$seed"; \
		$(UNIT_CONTROL_DIR)/verilator/Vcontrol_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
			> $(UNIT_CONTROL_DIR)/run_$$seed.log 2>&1; status=$$?; \
		grep "^control_tb:" $(UNIT_CONTROL_DIR)/run_$$seed.log; \
		if [ $$status -ne 0 ] || ! grep -q "CONTROL BENCH PASS" $(UNIT_CONTROL_DIR)/run_$$seed.log; then \
			echo "unit-control: seed $$seed failed, see $(UNIT_CONTROL_DIR)/run_$$seed.log"; exit 1; fi; \
	done

# Four-state run; FOUR_STATE_SIM is the simulator command with its seed option, set in tools/
unit-control-sim:
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "unit-control-sim: FOUR_STATE_SIM is not set"; exit 1; fi
	@mkdir -p $(UNIT_CONTROL_DIR)/four_state
	@echo "unit-control: four-state run"
	$(FOUR_STATE_SIM) $(UNIT_CONTROL_SOURCES) --top control_tb > $(UNIT_CONTROL_DIR)/four_state/run.log 2>&1; \
		status=$$?; grep "^control_tb:" $(UNIT_CONTROL_DIR)/four_state/run.log; \
		if [ $$status -ne 0 ] || ! grep -q "CONTROL BENCH PASS" $(UNIT_CONTROL_DIR)/four_state/run.log; then \
			echo "unit-control-sim: failed, see $(UNIT_CONTROL_DIR)/four_state/run.log"; exit 1; fi
