# Hand-off views from the routed layout, by laypnr

HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff

# The views' constraints leave out the drivers of the ports, which a timing model would count
# into every arc; the integrator's own constraints give the real drivers.
handoff:
	test -f $(LAYOUT_RESULTS)/6_final.gds || { echo "handoff: no routed layout, run make layout"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/wadmal_pse.sdc
	for corner in slow fast; do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/wadmal_pse.gds
	cp $(LAYOUT_RESULTS)/6_final.spef $(HANDOFF_DIR)/wadmal_pse.spef
	cp $(LAYOUT_RESULTS)/6_final.def $(HANDOFF_DIR)/wadmal_pse.def
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
