# eqcheck's part of the ECO's variables

ifeq ($(filter mk/eco_measure.mk,$(MAKEFILE_LIST)),)
include mk/eco_measure.mk
endif

# The ECO'd netlist comes from no synthesis run, so none is compared with the layout's. The hints of
# release 1.1's synthesis (make synth) guide the search; eqcheck believes nothing in them.
ECO_MEASURE_VARS += \
  EQ_ROUTED_FILE_LIST=$(R12_SRC)/files.f \
  EQ_ROUTED_SYNTH= \
  EQ_ROUTED_HINTS=$(SYNTH_DIR)/hints \
  EQ_ROUTED_DIR=$(abspath $(realpath $(BUILD)))/$(ECO_MEASURE_NAME)/eqcheck_route
