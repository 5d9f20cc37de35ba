# Release 1.5: release 1.4's function with a gate for every clock load of the root gate

R15_DIR := $(BUILD)/r15
R15_VARIANT ?= r15
R15_SYNTH_DIR := $(R15_DIR)/synth

# Release 1.4's RTL with release 1.5's fixes, the reference of the proofs: rtl/ with the clock gates taken back
R15_BASE_DIR := $(BUILD)/r14f/src

.PHONY: r15-base-rtl r15-bench r15-bench-run r15-runs-check r15-root-loads signoff-function-r15 signoff-early-r15 equiv-place-r15

r15-base-rtl: r14f-src

# Bench of rtl/: release 1.4's twelve runs of design.json
R15_BENCH_VARS = BENCH_DIR=$(R15_DIR)/bench BENCH_RUNS="$(R14_BENCH_RUNS)" \
  BENCH_LISTS="tb/cells/files.f tb/macros/files.f rtl/files.f" BENCH_FILES="$(BENCH_NAMES)"

r15-bench:
	$(MAKE) --no-print-directory bench $(R15_BENCH_VARS)

# One run: make r15-bench-run RUN=dropped_bricks
r15-bench-run:
	$(MAKE) --no-print-directory bench-run $(R15_BENCH_VARS) RUN=$(RUN)

# Compare the plusargs entries of design.json with those that make r15-bench runs
r15-runs-check:
	@mkdir -p $(R15_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(R15_DIR)/runs.design
	@$(MAKE) --no-print-directory bench-list BENCH_RUNS="$(R14_BENCH_RUNS)" > $(R15_DIR)/runs.make
	@diff $(R15_DIR)/runs.design $(R15_DIR)/runs.make \
	  || { echo "r15-runs-check: make r15-bench and design.json differ"; exit 1; }
	@echo "r15-runs-check: make r15-bench runs the $(words $(R14_BENCH_RUNS)) runs of design.json"

# Check that the root gate's output drives clock gates only in release 1.5's synthesis
r15-root-loads: $(R15_SYNTH_DIR)/wadmal_pse.v
	$(PYTHON) scripts/root_loads.py $<

# Function checks of the sign-off on rtl/ and tb/, without the mutants and coverage
R15_SIGNOFF_CONFIG := signoff/wadmal_pse_r15.toml

signoff-function-r15:
	signoff run $(R15_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/function_r15

# Constraints and taps of release 1.5's placed layout, before routing
R15_EARLY_DEF = $(BUILD)/flow/results/asap7/wadmal_pse/$(R15_VARIANT)/3_3_place_gp.def
signoff-early-r15: $(R15_EARLY_DEF)
	signoff run $(R15_SIGNOFF_CONFIG) --early $(R15_EARLY_DEF) --out $(BUILD)/signoff/early_r15 -j $(SIGNOFF_JOBS)

# Proof of release 1.5's placed netlist against rtl/, with the hints of its synthesis
equiv-place-r15:
	$(MAKE) --no-print-directory equiv-place EQ_PLACED_DB=$(R15_EARLY_DEF:.def=.odb) EQ_PLACED_NAME=place_r15 \
	  EQ_PLACED_HINTS=$(R15_SYNTH_DIR)/hints EQ_PLACED_FILE_LIST=rtl/files.f
