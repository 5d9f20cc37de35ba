# Run records: cells by kind and worst paths

RECORDS_DIR = $(BUILD)/records
RECORDS_VIEWS = $(RECORDS_DIR)/views
RECORDS_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 6_final
RECORDS_NETLIST = $(LAYOUT_RESULTS)/1_2_yosys.v
RECORDS_LOGS = $(LAYOUT_LOGS)

# The stages are those of the layout flow, or of an ECO on its routed layout (eco). A metal-only
# ECO (r13) is held to its base's final DEF and netlist (RECORDS_NETLIST), and its spares to its plan.
RECORDS_STEPS = flow
RECORDS_BASE_DEF =
RECORDS_PLAN =
RECORDS_RELEASES =

.PHONY: records records-cells records-paths records-through

records: records-cells records-paths records-fanout

# Count the placed cells by kind from the netlist and the DEF of each stage
# The DEFs are written from copies of the stage databases into the records folder.
records-cells:
	@mkdir -p $(RECORDS_DIR)
	@$(MAKE) --no-print-directory MEASURE_VIEWS=$(abspath $(RECORDS_VIEWS)) \
	  $(addprefix measure-view-,$(RECORDS_STAGES))
	$(PYTHON) scripts/report_cells.py --netlist $(RECORDS_NETLIST) \
	  --databases $(LAYOUT_RESULTS) --views $(RECORDS_VIEWS) --logs $(RECORDS_LOGS) \
	  --stages '$(RECORDS_STAGES)' --steps $(RECORDS_STEPS) $(if $(RECORDS_BASE_DEF),--base-def $(RECORDS_BASE_DEF)) \
	  $(foreach plan,$(RECORDS_PLAN),--plan $(plan)) $(RECORDS_RELEASES) --out $(RECORDS_DIR)/cells.txt

# Worst setup path at SS and worst hold path at FF of each mode of a sign-off run
# With RECORDS_THROUGH, also the worst setup paths at SS in func through the cells of that name
# pattern, timed on the run's extraction in a session of their own.
RECORDS_SIGNOFF ?= $(BUILD)/signoff/wadmal_pse
RECORDS_THROUGH =
records-paths:
	@mkdir -p $(RECORDS_DIR)
	$(if $(RECORDS_THROUGH),$(MAKE) --no-print-directory records-through)
	$(PYTHON) scripts/report_worst_paths.py $(RECORDS_SIGNOFF) --out $(RECORDS_DIR)/paths.txt \
	  $(if $(RECORDS_THROUGH),--through '$(RECORDS_THROUGH)' --through-dir $(RECORDS_DIR)/through)

# Time the paths through the named cells at SS
records-through:
	@test -n "$(RECORDS_THROUGH)" || { echo "records-through: RECORDS_THROUGH names no cells"; exit 1; }
	@rm -rf $(RECORDS_DIR)/through
	@mkdir -p $(RECORDS_DIR)/through
	THROUGH_DEF=$(abspath $(LAYOUT_RESULTS))/6_final.def THROUGH_OUT=$(abspath $(RECORDS_DIR))/through \
	  THROUGH_SPEF=$(abspath $(RECORDS_SIGNOFF))/parasitics/SS.spef THROUGH_SDC=$(abspath constraints/func.sdc) \
	  THROUGH_CELLS='$(RECORDS_THROUGH)' \
	  openroad -no_splash -no_init -threads 4 -exit scripts/report_through_paths.tcl \
	  > $(RECORDS_DIR)/through/session.log 2>&1 || { tail -20 $(RECORDS_DIR)/through/session.log; exit 1; }
	grep -h '^Through:' $(RECORDS_DIR)/through/session.log

# High-fanout nets and the replicated registers at SS, with the sign-off's extraction
records-fanout:
	@mkdir -p $(RECORDS_DIR)/fanout
	FANOUT_RESULTS=$(abspath $(LAYOUT_RESULTS)) FANOUT_OUT=$(abspath $(RECORDS_DIR))/fanout \
	  FANOUT_SPEF=$(abspath $(RECORDS_SIGNOFF))/parasitics/SS.spef \
	  FANOUT_SDC=$(abspath constraints/func.sdc) \
	  openroad -no_splash -no_init -threads 4 -exit scripts/report_fanout.tcl \
	  > $(RECORDS_DIR)/fanout.log 2>&1 || { tail -20 $(RECORDS_DIR)/fanout.log; exit 1; }
	grep -h '^Fanout:' $(RECORDS_DIR)/fanout.log
