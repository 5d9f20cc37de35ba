# Hand-off views from the routed layout, by laypnr, and their read-back

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_THREADS ?= 4
HANDOFF_VARIABLES = SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR MAX_ROUTING_LAYER \
  TECH_LEF SC_LEF ADDITIONAL_LEFS FROZEN_DIE
HANDOFF_LAYOUT ?= $(LAYOUT_RESULTS)
HANDOFF_MODES_WRITTEN = func shift
PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: handoff handoff-check

# The constraints of each mode are written in laypnr, with both corners loaded, from the mode's SDC as
# loaded on the routed database, so that they carry their own reference pins. Each corner's views then
# come from a session of their own, under the functional constraints without the port drivers.
handoff:
	@for product in odb def gds spef; do \
	  test -f $(HANDOFF_LAYOUT)/6_final.$$product || { echo "handoff: no 6_final.$$product in $(HANDOFF_LAYOUT), run make layout"; exit 1; }; \
	  test ! $(HANDOFF_LAYOUT)/6_final.$$product -ot $(HANDOFF_LAYOUT)/6_final.odb \
	    || { echo "handoff: 6_final.$$product is older than 6_final.odb"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	$(LAYOUT_FLOW) $(addprefix print-,$(HANDOFF_VARIABLES)) \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)$$/export \1='\2'/p" > $(HANDOFF_WORK)/flow.env
	test $$(grep -c '^export' $(HANDOFF_WORK)/flow.env) -eq $(words $(HANDOFF_VARIABLES))
	set -o pipefail; for mode in $(HANDOFF_MODES_WRITTEN); do \
	  ( . $(HANDOFF_WORK)/flow.env; export HANDOFF_MODE=$$mode HANDOFF_SDC=$(abspath constraints/$$mode.sdc) \
	    HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)); \
	    laypnr -threads $(HANDOFF_THREADS) -exit scripts/handoff/write_constraints.tcl ) 2>&1 \
	    | tee $(HANDOFF_WORK)/constraints_$$mode.log || { echo "handoff: the $$mode constraints failed"; exit 1; }; \
	done
	grep -v -E '^[[:space:]]*set_driving_cell' $(HANDOFF_DIR)/func.sdc \
	  | sed 's/^# Wadmal-PSE hand-off constraints, func mode$$/& without the port drivers/' > $(HANDOFF_DIR)/wadmal_pse.sdc
	! grep -n set_driving_cell $(HANDOFF_DIR)/wadmal_pse.sdc
	set -o pipefail; for corner in slow fast; do \
	  ( . $(HANDOFF_WORK)/flow.env; export HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)); \
	    laypnr -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl ) 2>&1 | tee $(HANDOFF_WORK)/handoff_$$corner.log \
	    || { echo "handoff: the $$corner session failed"; exit 1; }; \
	done
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_DIR)/wadmal_pse.gds
	cp $(HANDOFF_LAYOUT)/6_final.spef $(HANDOFF_DIR)/wadmal_pse.spef
	cp $(HANDOFF_LAYOUT)/6_final.def $(HANDOFF_DIR)/wadmal_pse.def
	{ echo "commit $$(git rev-parse --short HEAD)"; git status --short --untracked-files=no; \
	  echo "layout $(abspath $(HANDOFF_LAYOUT))"; ls -l --time-style=+%FT%T $(HANDOFF_LAYOUT)/6_final.*; \
	  cd $(HANDOFF_DIR) && sha256sum wadmal_pse* func.sdc shift.sdc; } > $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# Read the views back as the integration does: the abstract and both models into openroad around an
# empty top (once with each corner read first, since report_power gives a macro's leakage only at the
# first), the GDS into KLayout against the abstract and the DEF, and the constraints with the netlist
# and SPEF into sta in both modes at both corners. The model mode times the block flat under the
# constraints that the models were written from, and its output arrivals are compared with the models'.
HANDOFF_MODES = func shift model
HANDOFF_CORNERS = slow fast
handoff-check:
	@test -f $(HANDOFF_DIR)/manifest.txt || { echo "handoff-check: no views, run make handoff"; exit 1; }
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/handoff/make_top.py $(HANDOFF_DIR)/wadmal_pse.lef $(HANDOFF_CHECK_DIR)/handoff_top.v
	set -o pipefail; for order in "slow fast" "fast slow"; do \
	  ( . $(HANDOFF_WORK)/flow.env; export HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) HANDOFF_CORNERS="$$order"; \
	    openroad -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff/read_abstract.tcl ) 2>&1 \
	    | tee $(HANDOFF_CHECK_DIR)/abstract_$${order%% *}.log || exit 1; \
	done
	set -o pipefail; $(PYTHON_EXE) scripts/handoff/check_gds.py --gds $(HANDOFF_DIR)/wadmal_pse.gds \
	  --lef $(HANDOFF_DIR)/wadmal_pse.lef --def $(HANDOFF_DIR)/wadmal_pse.def 2>&1 | tee $(HANDOFF_CHECK_DIR)/gds.log
	set -o pipefail; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  ( . $(HANDOFF_WORK)/flow.env; export HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_MODE=$$mode \
	    HANDOFF_CORNER=$$corner HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)); \
	    sta -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff/check_timing.tcl ) 2>&1 \
	    | grep -v '^Warning 1212: .*timing group from output port' | tee $(HANDOFF_CHECK_DIR)/timing_$${mode}_$$corner.log \
	    || exit 1; \
	done; done
	$(PYTHON) scripts/handoff/compare_ports.py $(HANDOFF_CHECK_DIR)
	@echo "handoff-check: every read-back passed"
