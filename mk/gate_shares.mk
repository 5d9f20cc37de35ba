# Open share of every clock gate of rtl/ at the workload, the weights of the clock cluster's place

GATE_SHARES_DIR = $(BUILD)/gate_shares
GATE_SHARES_BENCH = $(addprefix tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)
GATE_SHARES_SIM = $(subst {plusargs},+test=workload +period_ns=0.938,$(subst {top},gate_share_tb,\
  $(subst {files},$(GATE_SHARES_DIR)/files.f,$(MEASURE_SIM))))

.PHONY: gate-shares

# Run the bench's workload with a probe in every clock gate, then write the table that the layout reads
gate-shares: flow/r15/gate_shares.txt

flow/r15/gate_shares.txt: rtl/files.f $(SYNTH_SOURCES) $(GATE_SHARES_BENCH) scripts/gate_share_tb.sv scripts/gate_shares.py
	@test -n "$(MEASURE_SIM)" || { echo "gate-shares: MEASURE_SIM $(MEASURE_TOOL_HELP)"; exit 1; }
	@mkdir -p $(GATE_SHARES_DIR)
	@{ for list in tb/cells/files.f tb/macros/files.f rtl/files.f; do echo "-f $$list"; done; \
	   for file in $(GATE_SHARES_BENCH) scripts/gate_share_tb.sv; do echo $$file; done; } > $(GATE_SHARES_DIR)/files.f
	@echo "gate-shares: workload run of the probe bench, log $(GATE_SHARES_DIR)/probe.log"
	@$(GATE_SHARES_SIM) > $(GATE_SHARES_DIR)/probe.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(GATE_SHARES_DIR)/probe.log; then \
	    grep -m 5 -iE 'BENCH FAIL|error' $(GATE_SHARES_DIR)/probe.log; \
	    echo "gate-shares: the probe run failed (exit $$status)"; exit 1; \
	  fi
	$(PYTHON) scripts/gate_shares.py $(GATE_SHARES_DIR)/probe.log --out $@

# Estimate of the gated clock distribution from a sign-off run of release 1.4 (its layout, power and
# places) and the open shares above, such as
#   make clock-plan CLOCK_PLAN_RUN=build/signoff/wadmal_pse-r14
CLOCK_PLAN_RUN ?= $(BUILD)/signoff/wadmal_pse-r14
CLOCK_PLAN_LIBERTY = $(wildcard $(CLOCK_ACTIVITY_KIT)/asap7sc7p5t_*_TT_nldm_2*.lib*) $(wildcard $(CLOCK_PLAN_RUN)/power/macro*.lib)

.PHONY: clock-plan
clock-plan: flow/r15/gate_shares.txt
	@test -f $(CLOCK_PLAN_RUN)/power/instances.tsv || \
	  { echo "clock-plan: no power check in $(CLOCK_PLAN_RUN) (CLOCK_PLAN_RUN names the run)"; exit 1; }
	@mkdir -p $(GATE_SHARES_DIR)
	$(PYTHON) scripts/clock_plan.py --run $(CLOCK_PLAN_RUN) --liberty $(CLOCK_PLAN_LIBERTY) \
	  --gates runs/power-3-gates.csv --shares flow/r15/gate_shares.txt --csv $(GATE_SHARES_DIR)/clock_plan.csv
