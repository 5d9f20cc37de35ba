# DRC of the released layout beyond the sign-off's draw of windows
#
# The sign-off's drc check runs the flow's KLayout deck on a draw of the die's windows, and its
# --seed draws others. Those draws favour windows with logic in them, so the windows over the SRAMs
# and in the empty corners are almost never drawn (runs/drc-seeds-2.rst). make drc-seeds repeats the
# draws of seeds 1 to 6, each in its own output folder; make drc-die runs the same deck, unchanged,
# over the whole die (in tiles) as the stand-in for the windows that no draw reached, and
# scripts/drc_windows.py maps the draws' windows and every marker of the whole-die run.

PYTHON ?= python3
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_LAYOUT ?= $(BUILD)/flow/results/asap7/wadmal_pse/r12
DRC_GDS ?= $(DRC_LAYOUT)/6_final.gds
DRC_DEF ?= $(DRC_LAYOUT)/6_final.def
DRC_DIE_DIR ?= $(BUILD)/r12/drc_die
DRC_DIE_REPORT = $(DRC_DIE_DIR)/tiles.lyrdb
DRC_TILES ?= 8 6
DRC_TILE_JOBS ?= 8
DRC_SEEDS ?= 1 2 3 4 5 6
DRC_SEED_THREADS ?= 2
DRC_DRAWS = $(BUILD)/signoff/wadmal_pse-r12 $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed))

.PHONY: drc-seeds drc-die drc-windows

# One draw of the sign-off's drc check; make -j3 drc-seeds runs three side by side
drc-seeds: $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed)/drc/violations.txt)

$(BUILD)/signoff/drc_seed%/drc/violations.txt: $(DRC_GDS)
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(BUILD)/signoff/drc_seed$* \
	  -j $(DRC_SEED_THREADS) > $(BUILD)/signoff/drc_seed$*.log 2>&1 || { cat $(BUILD)/signoff/drc_seed$*.log; exit 1; }
	cat $(BUILD)/signoff/drc_seed$*.log

# The deck over the whole die, in 48 tiles with 2 um borders, eight processes at a time: the deck
# runs on one core for most rules, and its latch-up rule takes most of the time and memory. Over
# the whole die at once, and in 12 tiles, it needed over 13 GB a process there and was stopped
# for lack of memory. Each clip is flattened, and each marker counts, at every placement, in the
# tile whose own box holds its centre.
$(DRC_DIE_REPORT): $(DRC_GDS) $(DRC_DECK) scripts/drc_tiles.py
	mkdir -p $(DRC_DIE_DIR)
	$(PYTHON) scripts/drc_tiles.py $(DRC_GDS) $(DRC_DECK) $(DRC_DIE_DIR)/tiles --tiles $(DRC_TILES) \
	  --border 2 --jobs $(DRC_TILE_JOBS) --report $@.tmp
	mv $@.tmp $@

# Windows of the draws and markers of the whole-die run
drc-windows:
	$(PYTHON) scripts/drc_windows.py $(DRC_DRAWS) --def $(DRC_DEF)

# After make signoff, whose sign-off run is the default draw; the seeds' draws are made first
drc-die: $(DRC_DIE_REPORT) drc-seeds
	$(PYTHON) scripts/drc_windows.py $(DRC_DRAWS) --def $(DRC_DEF) --die-report $(DRC_DIE_REPORT)

# Count the markers of an earlier make drc-die again, at every placement, from its tile reports
# and clips, without running the deck
.PHONY: drc-die-recount
DRC_DIE_TILE_DIR ?= $(DRC_DIE_DIR)/tiles
DRC_RECOUNT_DIR ?= $(BUILD)/r12/drc_recount
DRC_RECOUNT_ONLY ?=
drc-die-recount:
	mkdir -p $(DRC_RECOUNT_DIR)
	set -o pipefail; $(PYTHON) scripts/drc_tiles.py $(DRC_GDS) $(DRC_DECK) $(DRC_DIE_TILE_DIR) --tiles $(DRC_TILES) \
	  --border 2 $(if $(DRC_RECOUNT_ONLY),--only $(DRC_RECOUNT_ONLY)) --reuse --report $(DRC_RECOUNT_DIR)/tiles.lyrdb \
	  | tee $(DRC_RECOUNT_DIR)/recount.txt

# The scripts' own tests, on layouts, reports and a one-rule deck that they write
.PHONY: drc-windows-test
drc-windows-test:
	$(PYTHON) -m pytest -q tests/test_drc_windows.py tests/test_drc_tiles.py tests/test_drc_via.py tests/test_gds_same.py

# Release 1.3's ECO changed wires only: the deck runs on the tiles of the same grid that hold a
# changed net's wires, before or after, and each tile's markers are held to those of release 1.2's
# whole-die run (make drc-die of release 1.2, which writes build/r12/drc_die/tiles). A new marker
# passes only in a rule that the sign-off's draw of release 1.3 read as stock.
.PHONY: drc-eco-r13
DRC_ECO_DIR ?= $(BUILD)/r13/drc_eco
DRC_ECO_TILE_DIR ?= $(DRC_ECO_DIR)/tiles
DRC_ECO_START ?= $(BUILD)/r12/drc_die/tiles
DRC_ECO_STOCK ?= $(BUILD)/signoff/wadmal_pse-r13/drc/violations.txt
DRC_ECO_REUSE ?=
DRC_DIE_BOX ?= 0 0 218.592 174.96
DRC_ECO_TILES = $(shell $(PYTHON) flow/r13/changed_tiles.py --layers $(BUILD)/r13/layers.json \
  --def $(R12_RESULTS)/6_final.def --def $(R13_RESULTS)/6_final.def --die $(DRC_DIE_BOX) \
  --tiles $(DRC_TILES) 2>/dev/null)
drc-eco-r13:
	@test -n "$(DRC_ECO_TILES)" || { echo "drc-eco-r13: no changed tiles (make r13-report first)"; exit 1; }
	mkdir -p $(DRC_ECO_DIR)
	$(PYTHON) scripts/drc_tiles.py $(R13_RESULTS)/6_final.gds $(DRC_DECK) $(DRC_ECO_TILE_DIR) --tiles $(DRC_TILES) \
	  --border 2 --jobs $(DRC_TILE_JOBS) --only $(DRC_ECO_TILES) $(if $(DRC_ECO_REUSE),--reuse) \
	  --report $(DRC_ECO_DIR)/tiles.lyrdb
	$(PYTHON) flow/r13/drc_compare.py $(DRC_ECO_START) $(DRC_ECO_TILE_DIR) --tiles $(DRC_ECO_TILES) \
	  --grid $(DRC_TILES) --die $(DRC_DIE_BOX) --stock $(DRC_ECO_STOCK)

# The deck on windows round placements of the via cell in which the tile runs found V5.M5.EN.1
# markers, and on a seeded draw of the others, in both releases' layouts. The deck also runs once
# over each whole die with M5, V5 and M6 alone, which holds every input of that rule.
.PHONY: drc-via
DRC_VIA_CELL ?= VIA_VIA56
DRC_VIA_RULE ?= V5.M5.EN.1
DRC_VIA_SAMPLE ?= 12
DRC_VIA_JOBS ?= 3
DRC_VIA_LAYERS ?= 50/0 55/0 60/0
DRC_VIA_ARGS = $(DRC_DECK) --cell $(DRC_VIA_CELL) --rule $(DRC_VIA_RULE) --sample $(DRC_VIA_SAMPLE) \
  --layers $(DRC_VIA_LAYERS) --jobs $(DRC_VIA_JOBS)
drc-via: $(BUILD)/r12/drc_via/result.txt $(BUILD)/r13/drc_via/result.txt

$(BUILD)/r12/drc_via/result.txt: $(DRC_GDS) $(DRC_DECK) scripts/drc_via.py scripts/drc_tiles.py
	mkdir -p $(@D)
	set -o pipefail; $(PYTHON) scripts/drc_via.py $(DRC_GDS) $(DRC_VIA_ARGS) --flagged $(DRC_DIE_TILE_DIR) \
	  --out $(@D) | tee $@.tmp
	mv $@.tmp $@

# Release 1.3's results folder is set by an include read after this one, so its GDS is named in
# the recipe alone
$(BUILD)/r13/drc_via/result.txt: $(DRC_DECK) scripts/drc_via.py scripts/drc_tiles.py
	mkdir -p $(@D)
	set -o pipefail; $(PYTHON) scripts/drc_via.py $(R13_RESULTS)/6_final.gds $(DRC_VIA_ARGS) \
	  --flagged $(DRC_ECO_TILE_DIR) --out $(@D) | tee $@.tmp
	mv $@.tmp $@

# Release 1.5's layout, after make signoff: the same whole-die run, the draws of DRC_R15_SEEDS
# beside the sign-off's own, and the map of windows and markers. Release 1.5's results folder is
# set by an include read after this one, so its GDS and DEF are named in the recipes alone.
.PHONY: drc-die-r15 drc-seeds-r15 drc-gate-ends-r15
DRC_R15_DIR ?= $(BUILD)/r15/drc_die
DRC_R15_SEEDS ?= 1 2 3 4 5 6
DRC_R15_DRAWS = $(BUILD)/signoff/wadmal_pse-r15 $(foreach seed,$(DRC_R15_SEEDS),$(BUILD)/signoff/drc_r15_seed$(seed))
drc-seeds-r15: $(foreach seed,$(DRC_R15_SEEDS),$(BUILD)/signoff/drc_r15_seed$(seed)/drc/violations.txt)

$(BUILD)/signoff/drc_r15_seed%/drc/violations.txt:
	test -s $(R15_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(BUILD)/signoff/drc_r15_seed$* \
	  -j $(DRC_SEED_THREADS) > $(BUILD)/signoff/drc_r15_seed$*.log 2>&1 || { cat $(BUILD)/signoff/drc_r15_seed$*.log; exit 1; }
	cat $(BUILD)/signoff/drc_r15_seed$*.log

$(DRC_R15_DIR)/tiles.lyrdb: $(DRC_DECK) scripts/drc_tiles.py
	mkdir -p $(@D)
	$(PYTHON) scripts/drc_tiles.py $(R15_RESULTS)/6_final.gds $(DRC_DECK) $(@D)/tiles --tiles $(DRC_TILES) \
	  --border 2 --jobs $(DRC_TILE_JOBS) --report $@.tmp
	mv $@.tmp $@

drc-die-r15: $(DRC_R15_DIR)/tiles.lyrdb drc-seeds-r15
	$(PYTHON) scripts/drc_windows.py $(DRC_R15_DRAWS) --def $(R15_RESULTS)/6_final.def --die-report $<

# The places where a gate line ends short of both neighbours at the pitch, against the whole-die
# run's GATE.S.1 markers on release 1.5 (runs/drc-r15.rst)
drc-gate-ends-r15: $(DRC_R15_DIR)/tiles.lyrdb
	$(PYTHON) scripts/gate_ends.py $(R15_RESULTS)/6_final.gds $< --rule GATE.S.1
