# Run records: cells by kind and worst paths

RECORDS_DIR = $(BUILD)/records
RECORDS_VIEWS = $(RECORDS_DIR)/views
RECORDS_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 6_final

.PHONY: records records-cells records-paths

records: records-cells records-paths records-fanout

# Count the placed cells by kind from the netlist and the DEF of each stage
# The DEFs are written from copies of the stage databases into the records folder.
records-cells:
	@mkdir -p $(RECORDS_DIR)
	@$(MAKE) --no-print-directory MEASURE_VIEWS=$(abspath $(RECORDS_VIEWS)) \
	  $(addprefix measure-view-,$(RECORDS_STAGES))
	$(PYTHON) scripts/report_cells.py --netlist $(LAYOUT_RESULTS)/1_2_yosys.v \
	  --databases $(LAYOUT_RESULTS) --views $(RECORDS_VIEWS) --logs $(LAYOUT_LOGS) \
	  --stages '$(RECORDS_STAGES)' --out $(RECORDS_DIR)/cells.txt

# Worst setup path at SS and worst hold path at FF of each mode of a sign-off run
RECORDS_SIGNOFF ?= $(BUILD)/signoff/wadmal_pse
records-paths:
	@mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/report_worst_paths.py $(RECORDS_SIGNOFF) --out $(RECORDS_DIR)/paths.txt

# High-fanout nets and the replicated registers at SS, with the sign-off's extraction
records-fanout:
	@mkdir -p $(RECORDS_DIR)/fanout
	FANOUT_RESULTS=$(abspath $(LAYOUT_RESULTS)) FANOUT_OUT=$(abspath $(RECORDS_DIR))/fanout \
	  FANOUT_SPEF=$(abspath $(RECORDS_SIGNOFF))/parasitics/SS.spef \
	  FANOUT_SDC=$(abspath constraints/func.sdc) \
	  openroad -no_splash -no_init -threads 4 -exit scripts/report_fanout.tcl \
	  > $(RECORDS_DIR)/fanout.log 2>&1 || { tail -20 $(RECORDS_DIR)/fanout.log; exit 1; }
	grep -h '^Fanout:' $(RECORDS_DIR)/fanout.log
