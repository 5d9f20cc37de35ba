# Proofs of release 1.5's synthesis by eqcheck

R15_EQ_THREADS ?= 4
R15_MACROS := fakeram_256x128 fakeram7_256x256 fakeram7_256x32
R15_UNGATED := $(BUILD)/r15/ungated/wadmal_pse.v

.PHONY: r15-equiv r15-equiv-r14 r15-ungate-test

# The netlist of make r15-synth against rtl/
R15_EQ_VARS = EQ_NETLIST=$(R15_SYNTH_DIR)/wadmal_pse.v EQ_HINTS=$(R15_SYNTH_DIR)/hints
r15-equiv: $(R15_SYNTH_DIR)/wadmal_pse.v
	$(MAKE) --no-print-directory eqcheck EQ_NAME=r15 EQ_THREADS=$(R15_EQ_THREADS) $(R15_EQ_VARS) \
	  EQ_FILE_LIST=rtl/files.f

# The same netlist against release 1.4's RTL. Release 1.4 clocks each SRAM from the root gate, so a
# copy of the netlist takes each macro's clock from the input of its wrapper's gate; every register
# and every other macro pin is compared as synthesized.
r15-equiv-r14: $(R15_SYNTH_DIR)/wadmal_pse.v $(R15_BASE_DIR)/files.f
	mkdir -p $(dir $(R15_UNGATED))
	$(PYTHON) tools/eqcheck/ungate_macros.py $< $(R15_UNGATED) $(addprefix --cell ,$(R15_MACROS)) --count 9
	$(MAKE) --no-print-directory eqcheck EQ_NAME=r15_r14 EQ_THREADS=$(R15_EQ_THREADS) \
	  EQ_NETLIST=$(R15_UNGATED) EQ_HINTS=$(R15_SYNTH_DIR)/hints EQ_FILE_LIST=$(R15_BASE_DIR)/files.f

r15-ungate-test:
	$(PYTHON) -m pytest -q tools/eqcheck/test_ungate_macros.py

.PHONY: r15-gate-enables

# Setup slack of each instantiated gate's enable in the synthesis netlist, by ideal clocks
r15-gate-enables: $(R15_SYNTH_DIR)/wadmal_pse.v
	@mkdir -p $(BUILD)/r15
	gatesyn tools/gate_enables.tcl netlist=$< out=$(BUILD)/r15/gate_enables.txt
	@cat $(BUILD)/r15/gate_enables.txt

.PHONY: r15-gating-trial

# A 32-bit register whose enable includes a synchronized reset, synthesized with the settings of
# synth.tcl: behind a synchronizer with the test-mode bypass of rtl/reset_synchronizer.sv, and
# without it
r15-gating-trial:
	@for bypass in 1 0; do \
	  gatesyn tools/gating_trial.tcl out=$(BUILD)/r15/gating_trial/bypass$$bypass bypass=$$bypass \
	    > $(BUILD)/r15/gating_trial_$$bypass.log 2>&1 || { tail -20 $(BUILD)/r15/gating_trial_$$bypass.log; exit 1; }; \
	  grep -h -e 'gating_trial.tcl: bypass' -e 'SEQ-011' $(BUILD)/r15/gating_trial_$$bypass.log; \
	done
