# Tests of the release-1.2 layout hooks, run by laypnr on copies of a finished release-1.1 build

# Each test copies its start from R12_HOOKS_START (the release-1.0 base layout stages under base/,
# release 1.1's routed layout under eco/) and runs in a flow variant of its own, four threads.
FLOW_HOME ?= /opt/orfs/flow
R12_HOOKS_START ?= /var/cache/wadmal/r11build/flow/results/asap7/wadmal_pse
R12_HOOKS_CONFIG ?= flow/config.mk
R12_HOOKS_WORK ?= $(BUILD)/r12_hooks
R12_HOOKS_CORES ?= 4
R12_HOOKS = $(R12_HOOKS_WORK)/results/asap7/wadmal_pse/r12_hooks
R12_HOOKS_LOGS = $(R12_HOOKS_WORK)/logs/asap7/wadmal_pse/r12_hooks
R12_HOOKS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(R12_HOOKS_CONFIG)) \
  WORK_HOME=$(abspath $(R12_HOOKS_WORK)) \
  FLOW_VARIANT=r12_hooks \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(R12_HOOKS_CORES)

# Run one test script, with its log in $(R12_HOOKS_LOGS)/STEM.log
r12_run = $(R12_HOOKS_FLOW) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3)

# Run one test script on a bad input: it must fail, and its log must name the expected message
r12_run_fails = if $(call r12_run,$(1),$(2),$(3)) > /dev/null 2>&1; then \
    echo "FAIL: $(2) passed on a bad input"; exit 1; fi; \
  grep -q '$(4)' $(R12_HOOKS_LOGS)/$(2).log || { echo "FAIL: $(2) failed without $(4)"; exit 1; }; \
  echo "$(2): failed as it must, with $$(grep -m1 -o '$(4).*' $(R12_HOOKS_LOGS)/$(2).log)"

.PHONY: r12-hooks-test r12-pin-frame-test r12-spares-test r12-recover-test

r12-hooks-test: r12-pin-frame-test r12-spares-test r12-recover-test

# Copy a start file only when it differs, so that an unchanged copy reruns nothing
$(R12_HOOKS)/start/%: $(R12_HOOKS_START)/% FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# Pin frame: place the pins on the floorplan before any pin is placed, write the DEF and compare its
# signal pins with release 1.1's. A DEF short of one port, a DEF with a pin too many and a compare
# against a moved pin must then each fail.
R12_PIN_DB = $(R12_HOOKS)/start/base/2_1_floorplan.odb
R12_PIN_DEF = $(R12_HOOKS)/start/eco/6_final.def
r12-pin-frame-test: $(R12_PIN_DB) $(R12_PIN_DEF)
	mkdir -p $(R12_HOOKS)/pin_frame
	$(call r12_run,tests/r12/pin_frame_run.tcl,r12_pin_frame,R12_TEST_DB=$(abspath $(R12_PIN_DB)) \
	  PIN_FRAME_DEF=$(abspath $(R12_PIN_DEF)) R12_TEST_OUT=$(abspath $(R12_HOOKS))/pin_frame/pin_frame.def)
	$(PYTHON) tests/r12/def_pins.py compare $(R12_PIN_DEF) $(R12_HOOKS)/pin_frame/pin_frame.def \
	  --signal-only --status FIXED
	$(PYTHON) tests/r12/def_pins.py spoil $(R12_PIN_DEF) $(R12_HOOKS)/pin_frame/short.def --pin scan_en --drop
	@$(call r12_run_fails,tests/r12/pin_frame_run.tcl,r12_pin_frame_short,R12_TEST_DB=$(abspath $(R12_PIN_DB)) \
	  PIN_FRAME_DEF=$(abspath $(R12_HOOKS))/pin_frame/short.def R12_TEST_OUT=$(abspath $(R12_HOOKS))/pin_frame/short_out.def,FLW-9109)
	$(PYTHON) tests/r12/def_pins.py spoil $(R12_PIN_DEF) $(R12_HOOKS)/pin_frame/extra.def --pin scan_en --add scan_extra
	@$(call r12_run_fails,tests/r12/pin_frame_run.tcl,r12_pin_frame_extra,R12_TEST_DB=$(abspath $(R12_PIN_DB)) \
	  PIN_FRAME_DEF=$(abspath $(R12_HOOKS))/pin_frame/extra.def R12_TEST_OUT=$(abspath $(R12_HOOKS))/pin_frame/extra_out.def,FLW-9110)
	$(PYTHON) tests/r12/def_pins.py spoil $(R12_PIN_DEF) $(R12_HOOKS)/pin_frame/moved.def --pin scan_en --move 48
	@if $(PYTHON) tests/r12/def_pins.py compare $(R12_HOOKS)/pin_frame/moved.def $(R12_HOOKS)/pin_frame/pin_frame.def \
	  --signal-only --status FIXED; then echo "FAIL: the compare passed a moved pin"; exit 1; fi
	@echo "r12_pin_frame_moved: the compare failed as it must"
	@echo "r12-pin-frame-test: PASS"

# Spare cells: add them after the first global placement, legalize and check the placement with the
# spares fixed, then count them in the DEF. The floorplan, whose cells have no place yet, must fail.
R12_SPARES_DB = $(R12_HOOKS)/start/base/3_1_place_gp_skip_io.odb
R12_SPARES_BAD_DB = $(R12_HOOKS)/start/base/2_floorplan.odb
r12-spares-test: $(R12_SPARES_DB) $(R12_SPARES_BAD_DB)
	mkdir -p $(R12_HOOKS)/spares
	$(call r12_run,tests/r12/spares_run.tcl,r12_spares,R12_TEST_DB=$(abspath $(R12_SPARES_DB)) \
	  R12_TEST_OUT=$(abspath $(R12_HOOKS))/spares/spares.def)
	$(PYTHON) tests/r12/def_spares.py $(R12_HOOKS)/spares/spares.def
	@$(call r12_run_fails,tests/r12/spares_run.tcl,r12_spares_unplaced,R12_TEST_DB=$(abspath $(R12_SPARES_BAD_DB)) \
	  R12_TEST_OUT=$(abspath $(R12_HOOKS))/spares/unplaced.def,FLW-9204)
	@echo "r12-spares-test: PASS"

# Power recovery: run it on release 1.0's routed layout as detailed routing loads it, with the
# typical corner added for the power figures. The global routes alone, without wires, must fail.
R12_RECOVER_CORNERS ?= slow fast typical
R12_RECOVER_START = $(R12_HOOKS)/start/base/5_2_route.odb $(R12_HOOKS)/start/base/5_1_grt.sdc
r12-recover-test: $(R12_RECOVER_START) $(R12_HOOKS)/start/base/5_1_grt.odb
	mkdir -p $(R12_HOOKS)/recover
	$(call r12_run,tests/r12/recover_run.tcl,r12_recover,CORNERS="$(R12_RECOVER_CORNERS)" \
	  R12_TEST_DB=start/base/5_2_route.odb R12_TEST_SDC=start/base/5_1_grt.sdc \
	  R12_TEST_OUT=$(abspath $(R12_HOOKS))/recover/5_2_recover.odb)
	@$(call r12_run_fails,tests/r12/recover_run.tcl,r12_recover_unrouted,CORNERS="$(R12_RECOVER_CORNERS)" \
	  R12_TEST_DB=start/base/5_1_grt.odb R12_TEST_SDC=start/base/5_1_grt.sdc \
	  R12_TEST_OUT=$(abspath $(R12_HOOKS))/recover/unrouted.odb,FLW-9302)
	@echo "r12-recover-test: PASS"
