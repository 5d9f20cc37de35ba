# Run records: cells by kind

RECORDS_DIR = $(BUILD)/records
RECORDS_VIEWS = $(RECORDS_DIR)/views
RECORDS_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 6_final

.PHONY: records records-cells

records: records-cells

# Count the placed cells by kind from the netlist and the DEF of each stage
# The DEFs are written from copies of the stage databases into the records folder.
records-cells:
	@mkdir -p $(RECORDS_DIR)
	@$(MAKE) --no-print-directory MEASURE_VIEWS=$(abspath $(RECORDS_VIEWS)) \
	  $(addprefix measure-view-,$(RECORDS_STAGES))
	$(PYTHON) scripts/report_cells.py --netlist $(LAYOUT_RESULTS)/1_2_yosys.v \
	  --databases $(LAYOUT_RESULTS) --views $(RECORDS_VIEWS) --logs $(LAYOUT_LOGS) \
	  --stages '$(RECORDS_STAGES)' --out $(RECORDS_DIR)/cells.txt
