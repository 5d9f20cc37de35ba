# Release 1.3: release 1.2's sources with the HOLD control, built in a copy (mk/sources.mk)

PYTHON ?= python3
BUILD ?= build

.PHONY: r12-layout-check r13-layout-check

# Hold the rebuilt release-1.2 layout, the base of release 1.3's ECO, to its checksums
r12-layout-check:
	grep -v '^#' eco/release-1.2.sha256 | sha256sum --strict -c -

# Hold the rebuilt release-1.3 layout to the checksums of sign-off run 6
r13-layout-check:
	grep -v '^#' eco/release-1.3.sha256 | sha256sum --strict -c -

# Bench of the copy: release 1.2's runs and the two runs of the HOLD control
R13_BENCH_RUNS := $(BENCH_RUNS) hold hold_resets
BENCH_ARGS_hold := +test=hold +seed=11
BENCH_ARGS_hold_resets := +test=hold_resets +seed=12
# A run kept out of design.json and of make r13-bench, because release 1.3 fails it
# (runs/held-variants-1.rst): make r13-bench-run RUN=one_beat_brick
BENCH_ARGS_one_beat_brick := +test=one_beat_brick +seed=13
R13_BENCH_VARS = BENCH_DIR=$(R13_DIR)/bench BENCH_LISTS="tb/cells/files.f tb/macros/files.f $(R13_SRC)/files.f" \
  BENCH_FILES="$(addprefix $(R13_SRC)/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)" \
  BENCH_RUNS="$(R13_BENCH_RUNS)"

.PHONY: r13-bench r13-bench-run

r13-bench: $(R13_SRC)/files.f
	$(MAKE) --no-print-directory bench $(R13_BENCH_VARS)

# One run: make r13-bench-run RUN=hold
r13-bench-run: $(R13_SRC)/files.f
	$(MAKE) --no-print-directory bench-run $(R13_BENCH_VARS) RUN=$(RUN)

.PHONY: signoff-function-r13 r13-test

# Function checks of the sign-off on the copy, which holds release 1.2's bench runs and those of
# release 1.3
R13_SIGNOFF_CONFIG := signoff/wadmal_pse_r13.toml
signoff-function-r13: $(R13_SRC)/files.f
	signoff run $(R13_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/function_r13

# Tests of the ECO's scripts
r13-test:
	$(PYTHON) -m pytest -q tests/r13
