# Release 1.5: release 1.4's function with a gate for every clock load of the root gate

R15_DIR := $(BUILD)/r15
R15_VARIANT ?= r15
R15_SYNTH_DIR := $(R15_DIR)/synth

# Release 1.4's RTL with release 1.5's fixes, the reference of the proofs: rtl/ with the clock gates taken back
R15_BASE_DIR := $(BUILD)/r14f/src

.PHONY: r15-base-rtl r15-bench r15-bench-run r15-runs-check r15-root-loads signoff-function-r15 signoff-early-r15 equiv-place-r15

r15-base-rtl: r14f-src

# Bench of rtl/: the twelve runs of design.json. The surface and sweep runs carry release 1.5's
# tests of shift mode during a search and of each reset alone between the other clock's edges.
R15_BENCH_RUNS := workload table surface+shift_search config errors apb resets sweep+presetn_edge+rst_n_write \
  order+order_resets hold+hold_resets one_beat_brick dropped_bricks
BENCH_ARGS_surface+shift_search := +test=surface,shift_search +seed=3,17
BENCH_ARGS_sweep+presetn_edge+rst_n_write := +test=sweep,presetn_edge,rst_n_write +seed=8,15,16 \
  +verilator+rand+reset+2 +verilator+seed+8
R15_BENCH_VARS = BENCH_DIR=$(R15_DIR)/bench BENCH_RUNS="$(R15_BENCH_RUNS)" \
  BENCH_LISTS="tb/cells/files.f tb/macros/files.f rtl/files.f" BENCH_FILES="$(BENCH_NAMES)"

r15-bench:
	$(MAKE) --no-print-directory bench $(R15_BENCH_VARS)

# One run: make r15-bench-run RUN=dropped_bricks
r15-bench-run:
	$(MAKE) --no-print-directory bench-run $(R15_BENCH_VARS) RUN=$(RUN)

# Floor bricks back to back at ten passes against the interval of a surface brick, and lattices
# of one point per cell on a floor, at each LANES. The bench sets no parameter, so each LANES runs
# on a copy of rtl/ whose top takes it as its default. make floor-test FLOOR_LANES=2 runs one.
FLOOR_LANES ?= 2 4 8
FLOOR_DIR = $(R15_DIR)/floor
BENCH_ARGS_floor := +test=floor +seed=18

.PHONY: floor-test

floor-test:
	@failed=""; \
	  for lanes in $(FLOOR_LANES); do \
	    dir=$(FLOOR_DIR)/lanes$$lanes; \
	    mkdir -p $$dir; \
	    sed "s/parameter int LANES = [0-9]*$$/parameter int LANES = $$lanes/" rtl/wadmal_pse.sv > $$dir/top.new; \
	    grep -q "parameter int LANES = $$lanes$$" $$dir/top.new || { echo "floor-test: LANES $$lanes not set"; exit 1; }; \
	    sed "s|^rtl/wadmal_pse.sv$$|$$dir/wadmal_pse.sv|" rtl/files.f > $$dir/files.new; \
	    cmp -s $$dir/top.new $$dir/wadmal_pse.sv && rm $$dir/top.new || mv $$dir/top.new $$dir/wadmal_pse.sv; \
	    cmp -s $$dir/files.new $$dir/files.f && rm $$dir/files.new || mv $$dir/files.new $$dir/files.f; \
	    echo "floor-test: LANES $$lanes"; \
	    $(MAKE) --no-print-directory bench-run BENCH_DIR=$$dir BENCH_LISTS="tb/cells/files.f tb/macros/files.f $$dir/files.f" \
	      BENCH_FILES="$(BENCH_NAMES)" RUN=floor || failed="$$failed $$lanes"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "floor-test: failed at LANES$$failed"; exit 1; fi; \
	  echo "floor-test: passed at LANES $(FLOOR_LANES)"

# Compare the plusargs entries of design.json with those that make r15-bench runs
r15-runs-check:
	@mkdir -p $(R15_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(R15_DIR)/runs.design
	@$(MAKE) --no-print-directory bench-list BENCH_RUNS="$(R15_BENCH_RUNS)" > $(R15_DIR)/runs.make
	@diff $(R15_DIR)/runs.design $(R15_DIR)/runs.make \
	  || { echo "r15-runs-check: make r15-bench and design.json differ"; exit 1; }
	@echo "r15-runs-check: make r15-bench runs the $(words $(R15_BENCH_RUNS)) runs of design.json"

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
