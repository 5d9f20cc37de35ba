# Release 1.4: release 1.3's sources with the input's admit term mended and ID 0x5053_0104,
# built in a copy

PYTHON ?= python3
BUILD ?= build
R14_DIR := $(BUILD)/r14
R14_SRC := $(R14_DIR)/src
R14_PATCHES := $(sort $(wildcard eco/release-1.3/*.patch)) $(sort $(wildcard eco/release-1.4/*.patch))
R14_INPUTS = $(shell find rtl tb -type f) design.json $(R14_PATCHES)

.PHONY: r14-src

# Copy rtl/, tb/ and design.json, apply release 1.3's patches and then release 1.4's, and point
# the design file and the file list at the copy. Unchanged files keep their dates, so that later
# steps rerun only on a change of content.
r14-src: $(R14_SRC)/files.f

$(R14_SRC)/files.f: $(R14_INPUTS)
	rm -rf $(R14_DIR)/src.new
	mkdir -p $(R14_DIR)/src.new
	cp -r rtl tb design.json $(R14_DIR)/src.new/
	for patch_file in $(R14_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(R14_DIR)/src.new < $$patch_file || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1] + ".new/design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + ".new/design.json", "w"), indent=2)' $(R14_SRC)
	mkdir -p $(R14_SRC)
	rsync -rc --delete --exclude /files.f $(R14_DIR)/src.new/ $(R14_SRC)/
	rm -rf $(R14_DIR)/src.new
	sed 's|^rtl/|$(R14_SRC)/rtl/|' $(R14_SRC)/rtl/files.f > $@
	@echo "sources of release 1.4 in $(R14_SRC)"

# Bench of the copy: the runs of design.json, in its order. Twelve is the most the sign-off
# takes, so order and hold each share a run with their reset tests.
R14_BENCH_RUNS := workload table surface config errors apb resets sweep order+order_resets \
  hold+hold_resets one_beat_brick
BENCH_ARGS_order+order_resets := +test=order,order_resets +seed=9,10
BENCH_ARGS_hold+hold_resets := +test=hold,hold_resets +seed=11,12
R14_BENCH_VARS = BENCH_DIR=$(R14_DIR)/bench BENCH_LISTS="tb/cells/files.f tb/macros/files.f $(R14_SRC)/files.f" \
  BENCH_FILES="$(addprefix $(R14_SRC)/tb/,pse_apb_master.sv pse_port_monitor.sv wadmal_pse_tb.sv)" \
  BENCH_RUNS="$(R14_BENCH_RUNS)"

.PHONY: r14-bench r14-bench-run signoff-function-r14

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
