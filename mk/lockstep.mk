# Lockstep run of releases 1.4 and 1.5 on the locked bench

PYTHON ?= python3
BUILD ?= build
LOCKSTEP_DIR := $(BUILD)/lockstep
R14_RTL_DIR ?= $(BUILD)/r14f/src/rtl
R15_RTL_DIR ?= rtl
LOCKSTEP_THREADS ?= 4
LOCKSTEP_MODEL_LISTS := tb/cells/files.f tb/macros/files.f
LOCKSTEP_BENCH := tb/pse_apb_master.sv tb/pse_port_monitor.sv tb/wadmal_pse_tb.sv
LOCKSTEP_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LOCKSTEP_RUNS = $(shell $(PYTHON) scripts/lockstep.py runs --design-file design.json | cut -f1)

.PHONY: lockstep lockstep-prepare lockstep-run lockstep-one lockstep-export

# Shadow copy of release 1.4, its register list and the checker. Release 1.4's sources come from
# make r14f-src (release 1.4 with release 1.5's fixes) unless R14_RTL_DIR names another rtl/ folder.
lockstep-prepare: $(if $(filter $(BUILD)/r14f/src/rtl,$(R14_RTL_DIR)),r14f-src)
	$(PYTHON) scripts/lockstep.py prepare --reference $(R14_RTL_DIR) --design $(R15_RTL_DIR) \
	  --models $(LOCKSTEP_MODEL_LISTS) --out $(LOCKSTEP_DIR)

# One run of design.json: make lockstep-run RUN=resets
lockstep-run: lockstep-prepare
	@$(MAKE) --no-print-directory lockstep-one RUN=$(RUN)

lockstep-one:
	@plusargs="$$($(PYTHON) scripts/lockstep.py runs --design-file design.json | awk -F'\t' -v r='$(RUN)' '$$1 == r {print $$2}')"; \
	  test -n "$$plusargs" || { echo "lockstep-run: unknown RUN '$(RUN)', one of: $(LOCKSTEP_RUNS)"; exit 1; }; \
	  mkdir -p $(LOCKSTEP_DIR)/logs; \
	  echo "lockstep $(RUN): $$plusargs"; \
	  start=$$(date +%s.%N); \
	  $(LOCKSTEP_SIMULATE) $$plusargs +period_ns=$(LOCKSTEP_PERIOD_NS) > $(LOCKSTEP_DIR)/logs/$(RUN).log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
	  $(PYTHON) scripts/lockstep.py judge --name '$(RUN)' --log $(LOCKSTEP_DIR)/logs/$(RUN).log \
	    --registers $(LOCKSTEP_DIR)/registers.tsv --status $$status --seconds $$seconds

# Every run of design.json; all are tried, and any failure fails the target
lockstep: lockstep-prepare
	@failed=""; \
	  rm -f $(LOCKSTEP_DIR)/summary.log.new; \
	  for run in $(LOCKSTEP_RUNS); do \
	    $(MAKE) --no-print-directory lockstep-one RUN=$$run 2>&1 | tee -a $(LOCKSTEP_DIR)/summary.log.new; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$run"; \
	  done; \
	  mv $(LOCKSTEP_DIR)/summary.log.new $(LOCKSTEP_DIR)/summary.log; \
	  if [ -n "$$failed" ]; then echo "lockstep: failed runs:$$failed"; exit 1; fi; \
	  echo "lockstep: all $(words $(LOCKSTEP_RUNS)) runs passed"

# rtl/ of a commit into a folder, for R14_RTL_DIR or R15_RTL_DIR: make lockstep-export REF=FETCH_HEAD TO=build/lockstep/export/r15
lockstep-export:
	@test -n "$(REF)" -a -n "$(TO)" || { echo "lockstep-export: give REF and TO"; exit 1; }
	rm -rf $(TO)
	mkdir -p $(TO)
	git archive $(REF) rtl | tar -x -C $(TO)
	@echo "lockstep-export: rtl/ of $$(git rev-parse --short $(REF)) in $(TO)/rtl"

# The checker seen failing: release 1.4 against a copy of itself whose loader gate misses its rst_n
# term. The bench passes that copy, and the lockstep run must name the register. Another fault
# goes on another copy, for example release 1.5's configuration gate:
#   make lockstep-fault LOCKSTEP_FAULT=tests/faults/config_gate_without_reset.patch \
#     LOCKSTEP_FAULT_BASE=$(R15_RTL_DIR) LOCKSTEP_FAULT_REGISTER=u_engine_control.passes
LOCKSTEP_FAULT ?= tests/faults/loader_gate_without_reset.patch
LOCKSTEP_FAULT_BASE ?= $(R14_RTL_DIR)
LOCKSTEP_FAULT_DIR ?= $(BUILD)/lockstep-fault
LOCKSTEP_FAULT_RUN ?= resets
LOCKSTEP_FAULT_REGISTER ?= u_brick_loader.state

.PHONY: lockstep-fault

lockstep-fault: $(if $(filter $(BUILD)/r14f/src/rtl,$(R14_RTL_DIR)),r14f-src)
	rm -rf $(LOCKSTEP_FAULT_DIR)/src
	mkdir -p $(LOCKSTEP_FAULT_DIR)/src
	cp -r $(LOCKSTEP_FAULT_BASE) $(LOCKSTEP_FAULT_DIR)/src/rtl
	patch -p1 --no-backup-if-mismatch -s -d $(LOCKSTEP_FAULT_DIR)/src < $(LOCKSTEP_FAULT)
	@if $(MAKE) --no-print-directory lockstep-run RUN=$(LOCKSTEP_FAULT_RUN) R15_RTL_DIR=$(LOCKSTEP_FAULT_DIR)/src/rtl \
	    LOCKSTEP_DIR=$(LOCKSTEP_FAULT_DIR); then \
	  echo "lockstep-fault: FAIL, the lockstep run passed the planted fault"; exit 1; \
	fi
	@log=$(LOCKSTEP_FAULT_DIR)/logs/$(LOCKSTEP_FAULT_RUN).log; \
	  grep -q '^BENCH PASS$$' $$log || { echo "lockstep-fault: FAIL, the bench failed too ($$log)"; exit 1; }; \
	  grep -q '^LOCKSTEP MISMATCH $(LOCKSTEP_FAULT_REGISTER) ' $$log \
	    || { echo "lockstep-fault: FAIL, no mismatch on $(LOCKSTEP_FAULT_REGISTER) ($$log)"; exit 1; }; \
	  echo "lockstep-fault: PASS, the bench passed and the lockstep run failed on $(LOCKSTEP_FAULT_REGISTER)"
