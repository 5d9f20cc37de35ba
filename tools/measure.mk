# Tool commands of the measurements in mk/measure.mk

MEASURE_THREADS ?= 4

# laypnr runs the OpenROAD scripts of the measurements; only it reads the flow's .odb files
MEASURE_LAYOUT_TOOL ?= laypnr -threads $(MEASURE_THREADS) -exit

# Poppy runs the gate-level simulations with the flop models' own nonblocking updates and no
# specify blocks. The idle ratio runs two windows side by side, so each run takes half the threads.
MEASURE_SIM ?= poppy sim -f {files} --top {top} --timescale 1ns/1ps --threads 2 --build-threads 2 \
  -nospecify {plusargs}
MEASURE_SIM_ACTIVITY ?= --activity {saif} --activity-from {from_ps}
SCAN_SHIFT_SIM ?= poppy sim -f {files} --top {top} --timescale 1ns/1ps --threads $(MEASURE_THREADS) \
  --build-threads $(MEASURE_THREADS) -nospecify {plusargs}

# Write the DEF and netlist of a saved stage, from a copy of its database, unless they are newer
# The copy keeps a run that rewrites the results folder from changing the database while it is read.
measure-view-%:
	@mkdir -p $(MEASURE_VIEWS)
	@database=$(LAYOUT_RESULTS)/$*.odb; \
	  test -f $$database || { echo "measure: no $$database (make place writes the placed one)"; exit 1; }; \
	  if [ $$database -nt $(MEASURE_VIEWS)/$*.def ] || [ $$database -nt $(MEASURE_VIEWS)/$*.v ]; then \
	    echo "measure: writing $(MEASURE_VIEWS)/$*.def and $*.v from $$database"; \
	    cp $$database $(MEASURE_VIEWS)/$*.odb; \
	    printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(MEASURE_VIEWS)/$*.odb \
	      $(MEASURE_VIEWS)/$*.def $(MEASURE_VIEWS)/$*.v > $(MEASURE_VIEWS)/$*.tcl; \
	    $(MEASURE_LAYOUT_TOOL) $(MEASURE_VIEWS)/$*.tcl > $(MEASURE_VIEWS)/$*.log 2>&1 \
	      || { tail -20 $(MEASURE_VIEWS)/$*.log; rm -f $(MEASURE_VIEWS)/$*.def $(MEASURE_VIEWS)/$*.v; exit 1; }; \
	    touch -r $$database $(MEASURE_VIEWS)/$*.def $(MEASURE_VIEWS)/$*.v; \
	  fi

# The measurement targets, unless the top Makefile already includes them
ifeq ($(filter mk/measure.mk,$(MAKEFILE_LIST)),)
include mk/measure.mk
endif
