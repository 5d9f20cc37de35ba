# DRC of the reset synchronizers' flop, alone and at each placement

DRC_CELL ?= DFFASRHQNx1_ASAP7_75t_\w+
DRC_CELL_DIR ?= $(BUILD)/r12/drc_cell
DRC_CELL_KIT_GDS ?= $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
DRC_CELL_MARGIN ?= 2
DRC_CELL_CPUS ?= 0-3
DRC_CELL_CONTEXT_RULES ?= ACTIVE.LUP.1

.PHONY: drc-cell drc-cell-test

# Write the cell alone from the kit, in each orientation that the DEF uses, and a window round
# each placement in which every placement of the cell has a cell of its own
$(DRC_CELL_DIR)/layouts.json: $(DRC_GDS) $(DRC_DEF) scripts/drc_cell.py
	mkdir -p $(DRC_CELL_DIR)
	$(PYTHON) scripts/drc_cell.py layouts --def $(DRC_DEF) --gds $(DRC_GDS) --kit-gds $(DRC_CELL_KIT_GDS) \
	  --cell '$(DRC_CELL)' --margin $(DRC_CELL_MARGIN) --out $(DRC_CELL_DIR)

# Run the deck on each layout as make drc-die runs it, one tile with a 2 um border. The deck asks
# for eight threads, so each run is held to four cores.
$(DRC_CELL_DIR)/runs.done: $(DRC_CELL_DIR)/layouts.json $(DRC_DECK) scripts/drc_tiles.py
	rm -f $(DRC_CELL_DIR)/*.lyrdb $@
	set -e; for gds in $$(cat $(DRC_CELL_DIR)/layouts.txt); do \
	  taskset -c $(DRC_CELL_CPUS) $(PYTHON) scripts/drc_tiles.py $$gds $(DRC_DECK) $${gds%.gds}_tiles \
	    --tiles 1 1 --border 2 --jobs 1 --report $${gds%.gds}.lyrdb; \
	done
	touch $@

# Compare each placement, in its window and in the whole-die report, with the cell alone
drc-cell: $(DRC_CELL_DIR)/runs.done
	set -o pipefail; $(PYTHON) scripts/drc_cell.py compare $(DRC_CELL_DIR)/layouts.json \
	  --die-report $(DRC_DIE_REPORT) --die-tiles $(DRC_DIE_DIR)/tiles --tiles $(DRC_TILES) \
	  $(foreach rule,$(DRC_CELL_CONTEXT_RULES),--context-rule $(rule)) | tee $(DRC_CELL_DIR)/compare.txt

drc-cell-test:
	$(PYTHON) -m pytest -q tests/test_drc_cell.py
