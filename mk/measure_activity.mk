# Clock and operand activity of release 1.3's layout at the workload

# The sign-off run whose power check is read (its layout, activity and per-instance power), such as
#   make measure-clock-activity CLOCK_ACTIVITY_RUN=/path/to/a/run/of/--only-power
CLOCK_ACTIVITY_RUN ?= $(BUILD)/signoff/wadmal_pse-r13
CLOCK_ACTIVITY_DIR = $(BUILD)/clock_activity
CLOCK_ACTIVITY_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
CLOCK_ACTIVITY_LIBERTY = $(wildcard $(CLOCK_ACTIVITY_KIT)/asap7sc7p5t_*_TT_nldm_2*.lib*) \
  $(addprefix $(CLOCK_ACTIVITY_KIT)/,fakeram_256x128.lib fakeram7_256x256.lib fakeram7_256x32.lib)
CLOCK_ACTIVITY_BENCH = $(addprefix $(BUILD)/r13/src/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)
CLOCK_ACTIVITY_FILES = $(BUILD)/r13/src/files.f

# The workload run of the probe bench, with the simulator command of the measurements
CLOCK_ACTIVITY_SIM = $(subst {plusargs},+test=workload +period_ns=0.938,$(subst {top},operand_activity_tb,\
  $(subst {files},$(CLOCK_ACTIVITY_DIR)/files.f,$(MEASURE_SIM))))

.PHONY: measure-clock-activity clock-activity-test

# Keep the fits' linear algebra on one thread
measure-clock-activity clock-activity-test: export OPENBLAS_NUM_THREADS = 1
measure-clock-activity clock-activity-test: export OMP_NUM_THREADS = 1

# Gates and their registers, the probe bench's run, then the tables of gates, groups and operands
measure-clock-activity: $(CLOCK_ACTIVITY_FILES)
	@test -n "$(MEASURE_SIM)" || { echo "measure-clock-activity: MEASURE_SIM $(MEASURE_TOOL_HELP)"; exit 1; }
	@test -f $(CLOCK_ACTIVITY_RUN)/power/instances.tsv || \
	  { echo "measure-clock-activity: no power check in $(CLOCK_ACTIVITY_RUN) (CLOCK_ACTIVITY_RUN names the run)"; \
	    echo "measure-clock-activity: FAIL"; exit 1; }
	@mkdir -p $(CLOCK_ACTIVITY_DIR)
	@echo "measure-clock-activity: gates of $(CLOCK_ACTIVITY_RUN), log $(CLOCK_ACTIVITY_DIR)/bounds.log"
	@$(PYTHON) scripts/clock_activity.py --run $(CLOCK_ACTIVITY_RUN) --liberty $(CLOCK_ACTIVITY_LIBERTY) \
	  --write-probe $(CLOCK_ACTIVITY_DIR)/clock_group_probe.sv --probe-groups 100000 \
	  > $(CLOCK_ACTIVITY_DIR)/bounds.log 2>&1 || { tail -5 $(CLOCK_ACTIVITY_DIR)/bounds.log; exit 1; }
	@tail -1 $(CLOCK_ACTIVITY_DIR)/bounds.log
	@{ echo '+define+CLOCK_GROUP_PROBE'; \
	   for list in tb/cells/files.f tb/macros/files.f $(CLOCK_ACTIVITY_FILES); do echo "-f $$list"; done; \
	   for file in $(CLOCK_ACTIVITY_BENCH) scripts/operand_activity_tb.sv $(CLOCK_ACTIVITY_DIR)/clock_group_probe.sv; do \
	     echo $$file; done; } > $(CLOCK_ACTIVITY_DIR)/files.f
	@echo "measure-clock-activity: workload run of the probe bench, log $(CLOCK_ACTIVITY_DIR)/probe.log"
	@$(CLOCK_ACTIVITY_SIM) > $(CLOCK_ACTIVITY_DIR)/probe.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(CLOCK_ACTIVITY_DIR)/probe.log; then \
	    grep -m 5 -iE 'BENCH FAIL|error' $(CLOCK_ACTIVITY_DIR)/probe.log; \
	    echo "measure-clock-activity: the probe run failed (exit $$status)"; echo "measure-clock-activity: FAIL"; exit 1; \
	  fi
	@$(PYTHON) scripts/clock_activity.py --run $(CLOCK_ACTIVITY_RUN) --liberty $(CLOCK_ACTIVITY_LIBERTY) \
	  --changes $(CLOCK_ACTIVITY_DIR)/probe.log --csv $(CLOCK_ACTIVITY_DIR)/gates.csv \
	  --json $(CLOCK_ACTIVITY_DIR)/groups.json
	@$(PYTHON) scripts/operand_activity.py --run $(CLOCK_ACTIVITY_RUN) --liberty $(CLOCK_ACTIVITY_LIBERTY) \
	  --probe-log $(CLOCK_ACTIVITY_DIR)/probe.log --json $(CLOCK_ACTIVITY_DIR)/operands.json

# Tests of these scripts on hand-made inputs
clock-activity-test:
	$(PYTHON) -m pytest -q tests/test_clock_activity.py
