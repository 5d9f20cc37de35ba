# Release 1.4: release 1.3's sources with the input's admit term mended and ID 0x5053_0104,
# built in a copy (mk/sources.mk)

PYTHON ?= python3
BUILD ?= build

# Bench of the copy: the runs of design.json, in its order. Twelve is the most the sign-off
# takes, so order and hold each share a run with their reset tests.
R14_BENCH_RUNS := workload table surface config errors apb resets sweep order+order_resets \
  hold+hold_resets one_beat_brick dropped_bricks
BENCH_ARGS_order+order_resets := +test=order,order_resets +seed=9,10
BENCH_ARGS_hold+hold_resets := +test=hold,hold_resets +seed=11,12
BENCH_ARGS_dropped_bricks := +test=dropped_bricks +seed=14
R14_BENCH_VARS = BENCH_DIR=$(R14_DIR)/bench BENCH_LISTS="tb/cells/files.f tb/macros/files.f $(R14_SRC)/files.f" \
  BENCH_FILES="$(addprefix $(R14_SRC)/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)" \
  BENCH_RUNS="$(R14_BENCH_RUNS)"

.PHONY: r14-bench r14-bench-run r14-runs-check signoff-function-r14

# Compare the plusargs entries of design.json with those that make r14-bench runs
r14-runs-check: $(R14_SRC)/files.f
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(R14_SRC)/design.json > $(R14_DIR)/runs.design
	@$(MAKE) --no-print-directory bench-list BENCH_RUNS="$(R14_BENCH_RUNS)" > $(R14_DIR)/runs.make
	@diff $(R14_DIR)/runs.design $(R14_DIR)/runs.make \
	  || { echo "r14-runs-check: make r14-bench and design.json differ"; exit 1; }
	@echo "r14-runs-check: make r14-bench runs the $(words $(R14_BENCH_RUNS)) runs of design.json"

r14-bench: $(R14_SRC)/files.f
	$(MAKE) --no-print-directory bench $(R14_BENCH_VARS)

# One run: make r14-bench-run RUN=one_beat_brick
r14-bench-run: $(R14_SRC)/files.f
	$(MAKE) --no-print-directory bench-run $(R14_BENCH_VARS) RUN=$(RUN)

# Function checks of the sign-off on the copy
R14_SIGNOFF_CONFIG := signoff/wadmal_pse_r14.toml
signoff-function-r14: $(R14_SRC)/files.f
	signoff run $(R14_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/function_r14

# Release 1.4's dropped-brick runs on the RTL of releases 1.0, 1.1 and 1.2 (one RTL), 1.3 and
# 1.4, each with its own ID and without the HOLD steps where the release has no HOLD. Every
# release before 1.4 must fail both runs and release 1.4 must pass them; a bench that does not
# build or a run without a verdict fails the target.
RELEASES_DIR := $(BUILD)/r14/releases
DROPPED_RELEASES := 1.0 1.1-1.2 1.3 1.4
DROPPED_LIST_1.0 := $(BASE_SRC)/files.f
DROPPED_LIST_1.1-1.2 := $(R12_SRC)/files.f
DROPPED_LIST_1.3 := $(R13_SRC)/files.f
DROPPED_LIST_1.4 := $(R14_SRC)/files.f
DROPPED_ARGS_1.0 := +id=50530100 +hold_absent
DROPPED_ARGS_1.1-1.2 := +id=50530101 +hold_absent
DROPPED_ARGS_1.3 := +id=50530103
DROPPED_ARGS_1.4 := +id=50530104
DROPPED_EXPECT_1.0 := fail
DROPPED_EXPECT_1.1-1.2 := fail
DROPPED_EXPECT_1.3 := fail
DROPPED_EXPECT_1.4 := pass

.PHONY: dropped-bricks-releases

dropped-bricks-releases: $(BASE_SRC)/files.f $(R12_SRC)/files.f $(R13_SRC)/files.f $(R14_SRC)/files.f
	$(PYTHON) scripts/dropped_bricks_releases.py --out $(RELEASES_DIR) --jobs $(BENCH_JOBS) \
	  --bench-files "$(addprefix $(R14_SRC)/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)" \
	  $(foreach release,$(DROPPED_RELEASES),--release "$(release):$(DROPPED_LIST_$(release)):$(DROPPED_ARGS_$(release)):$(DROPPED_EXPECT_$(release))")

.PHONY: r14-layout-check

# Hold the rebuilt release-1.4 layout to the checksums of sign-off run 9
r14-layout-check:
	grep -v '^#' eco/release-1.4.sha256 | sha256sum --strict -c -
