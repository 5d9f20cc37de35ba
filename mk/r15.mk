# Release 1.5: release 1.4's function with a gate for every clock load of the root gate

R15_DIR := $(BUILD)/r15

# Release 1.4's RTL as committed, the reference of the proofs
R15_BASE_COMMIT := 9e9410b
R15_BASE_DIR := $(R15_DIR)/r14_rtl

.PHONY: r15-base-rtl r15-bench r15-bench-run r15-runs-check r15-root-loads signoff-function-r15

r15-base-rtl: $(R15_BASE_DIR)/files.f

$(R15_BASE_DIR)/files.f:
	rm -rf $(R15_BASE_DIR)
	mkdir -p $(R15_BASE_DIR)
	git archive $(R15_BASE_COMMIT) rtl | tar -x -C $(R15_BASE_DIR)
	sed 's|^rtl/|$(abspath $(R15_BASE_DIR))/rtl/|' $(R15_BASE_DIR)/rtl/files.f > $@
	@echo "release 1.4's RTL of $(R15_BASE_COMMIT) in $(R15_BASE_DIR)"

# Bench of rtl/: release 1.4's twelve runs of design.json
R15_BENCH_VARS = BENCH_DIR=$(R15_DIR)/bench BENCH_RUNS="$(R14_BENCH_RUNS)"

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

# Check that the root gate's output drives clock gates only in the synthesis of rtl/
r15-root-loads: $(BUILD)/synth/wadmal_pse.v
	$(PYTHON) scripts/root_loads.py $<

# Function checks of the sign-off on rtl/ and tb/, without the mutants and coverage
R15_SIGNOFF_CONFIG := signoff/wadmal_pse_r15.toml

signoff-function-r15:
	signoff run $(R15_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/function_r15
