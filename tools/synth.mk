# Synthesis, equivalence and the early sign-off check

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_EMPTY :=
SYNTH_COMMA := ,
SYNTH_SPACE := $(SYNTH_EMPTY) $(SYNTH_EMPTY)
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 8
BASE_SYNTH_DIR := $(BUILD)/base/synth
SYNTH_FILE_LIST := $(R12_SRC)/files.f
SYNTH_SOURCES = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' -e '^[[:space:]]*//' $(SYNTH_FILE_LIST) 2>/dev/null)
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(SYNTH_FILE_LIST) $(SYNTH_SOURCES)
SYNTH_LANES := 2 4 8
SYNTH_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBRARIES := $(foreach vt,LVT RVT,\
	$(SYNTH_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(SYNTH_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(SYNTH_KIT)/fakeram_256x128.lib $(SYNTH_KIT)/fakeram7_256x256.lib $(SYNTH_KIT)/fakeram7_256x32.lib

.PHONY: synth base-synth synth-lanes eqcheck equiv-place early-synth

# Netlist of release 1.2's copy (make r12-src) at SS for the functional clock, then its timing in
# shift. The netlist names no source file, so the copy's paths leave it equal to release 1.2's.
synth: $(SYNTH_DIR)/wadmal_pse.v

$(SYNTH_DIR)/wadmal_pse.v: $(SYNTH_INPUTS) constraints/shift.sdc
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: $(SYNTH_FILE_LIST) lists no sources"; exit 1; }
	rm -f $@
	mkdir -p $(SYNTH_DIR)/shift
	set -o pipefail; start=$$(date +%s); \
	gatesyn tools/synth.tcl out=$(SYNTH_DIR) files=$(SYNTH_FILE_LIST) threads=$(SYNTH_THREADS) 2>&1 \
	  | tee $(SYNTH_DIR)/synth.log; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(SYNTH_DIR)/synth.log
	set -o pipefail; gatesyn tools/synth.tcl out=$(SYNTH_DIR)/shift time=$@ sdc=constraints/shift.sdc \
		threads=$(SYNTH_THREADS) 2>&1 \
		| tee $(SYNTH_DIR)/shift/timing.log
	@grep -h -e 'FLOW-040' -e 'PROOF-001' $(SYNTH_DIR)/synth.log
	@echo "synth: worst slack by ideal clocks, func $$(awk '/worst slack/ {print $$3}' $(SYNTH_DIR)/results.txt) ps," \
		"shift $$(awk '/worst slack/ {print $$3}' $(SYNTH_DIR)/shift/slack.txt) ps"

# Netlist of release 1.0 from its copy (make base-src), for the layout that the ECO starts from.
# The netlist names no source file, so the copy's paths leave it equal to release 1.0's.
base-synth: $(BASE_SYNTH_DIR)/wadmal_pse.v

$(BASE_SYNTH_DIR)/wadmal_pse.v: $(BASE_SRC)/files.f tools/synth.tcl constraints/func.sdc
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; start=$$(date +%s); \
	gatesyn tools/synth.tcl out=$(@D) files=$< threads=$(SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log; \
	echo "base-synth: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/synth.log
	@grep -h -e 'FLOW-040' -e 'PROOF-001' $(@D)/synth.log
	@echo "base-synth: worst slack by ideal clocks $$(awk '/worst slack/ {print $$3}' $(@D)/results.txt) ps"

# Trial synthesis at each LANES value, with the units kept apart for their counts
synth-lanes: $(foreach lanes,$(SYNTH_LANES),$(SYNTH_DIR)/lanes$(lanes)/units.tsv)
	@for lanes in $(SYNTH_LANES); do \
		echo "LANES=$$lanes"; cat $(SYNTH_DIR)/lanes$$lanes/units.tsv; grep -h FLOW-040 $(SYNTH_DIR)/lanes$$lanes/synth.log; \
	done

$(SYNTH_DIR)/lanes%/units.tsv: $(SYNTH_INPUTS)
	@test -n "$(SYNTH_SOURCES)" || { echo "synth-lanes: $(SYNTH_FILE_LIST) lists no sources"; exit 1; }
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; start=$$(date +%s); \
	gatesyn tools/synth.tcl out=$(@D) files=$(SYNTH_FILE_LIST) lanes=$* units=1 threads=$(SYNTH_THREADS) 2>&1 \
	  | tee $(@D)/synth.log; \
	echo "synth-lanes: LANES=$* took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/synth.log

# Proof of a netlist against the RTL. Give EQ_NETLIST, EQ_NAME and EQ_SCAN=1 for a netlist with scan chains.
# The SLVT libraries are added for the cells that timing repair puts in.
EQ_NETLIST ?= $(SYNTH_DIR)/wadmal_pse.v
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_FILE_LIST ?= $(SYNTH_FILE_LIST)
EQ_SOURCES = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' -e '^[[:space:]]*//' $(EQ_FILE_LIST) 2>/dev/null)
EQ_NAME ?= synth
EQ_THREADS ?= 8
EQ_SCAN ?= 0
EQ_DIR = $(abspath $(realpath $(BUILD)))/eqcheck/$(EQ_NAME)
EQ_LIBRARY_FILES = $(SYNTH_LIBRARIES) $(foreach family,INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(SYNTH_KIT)/asap7sc7p5t_$(family))
EQ_LIBRARIES = $(subst $(SYNTH_SPACE),$(SYNTH_COMMA) ,$(strip $(foreach library,$(EQ_LIBRARY_FILES),'$(library)')))

eqcheck: $(EQ_NETLIST) $(EQ_FILE_LIST)
	@test -n "$(EQ_SOURCES)" || { echo "eqcheck: $(EQ_FILE_LIST) lists no sources"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	gatesyn ref --top wadmal_pse $(addprefix --lib ,$(EQ_LIBRARY_FILES)) \
		$(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(EQ_SOURCES)
	$(if $(filter 1,$(EQ_SCAN)),\
		$(PYTHON) tools/eqcheck/remove_ports.py --top wadmal_pse --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v,\
		cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	sed -e "s|@LIBRARIES@|$(EQ_LIBRARIES)|" \
		-e "s|@CONSTANTS@|$(if $(filter 1,$(EQ_SCAN)),scan_en: 0)|" -e "s|^threads: .*|threads: $(EQ_THREADS)|" \
		tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proving $(EQ_NETLIST) against the RTL of $(EQ_FILE_LIST) in $(EQ_DIR)"
	cd $(EQ_DIR) && eqcheck --config job.yaml > out/verdict.txt 2>&1; status=$$?; \
		tail -n 1 out/verdict.txt; echo "eqcheck: exit $$status"; exit $$status

# Proof of the netlist that global placement leaves, with the scan chains held off, against the RTL
# and with the hints of the synthesis that the layout took
EQ_PLACED_DB ?= $(LAYOUT_RESULTS)/3_3_place_gp.odb
EQ_PLACED_NAME ?= place
EQ_PLACED_DIR = $(BUILD)/eqcheck/$(EQ_PLACED_NAME)_netlist
EQ_PLACED_HINTS ?= $(BASE_SYNTH_DIR)/hints
EQ_PLACED_FILE_LIST ?= $(BASE_SRC)/files.f

equiv-place: $(EQ_PLACED_DB)
	mkdir -p $(EQ_PLACED_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $(EQ_PLACED_DIR))/wadmal_pse.v > $(EQ_PLACED_DIR)/write.tcl
	laypnr -exit $(EQ_PLACED_DIR)/write.tcl
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(EQ_PLACED_DIR)/wadmal_pse.v EQ_NAME=$(EQ_PLACED_NAME) EQ_SCAN=1 \
	  EQ_HINTS=$(EQ_PLACED_HINTS) EQ_FILE_LIST=$(EQ_PLACED_FILE_LIST)

# Constraints and taps of the synthesized netlist, in every mode and corner
early-synth: $(SYNTH_DIR)/wadmal_pse.v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/wadmal_pse.v

# Release 1.3's copy (mk/r13.mk) with the same script: the reference of its ECO
R13_SYNTH_DIR := $(BUILD)/r13/synth
.PHONY: r13-synth
r13-synth: $(R13_SYNTH_DIR)/wadmal_pse.v

$(R13_SYNTH_DIR)/wadmal_pse.v: $(BUILD)/r13/src/files.f tools/synth.tcl constraints/func.sdc
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; start=$$(date +%s); \
	gatesyn tools/synth.tcl out=$(@D) files=$< threads=$(SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log; \
	echo "r13-synth: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/synth.log
	@grep -h -e 'FLOW-040' -e 'PROOF-001' $(@D)/synth.log
	@echo "r13-synth: worst slack by ideal clocks $$(awk '/worst slack/ {print $$3}' $(@D)/results.txt) ps"

# Release 1.4's copy (mk/r14.mk) with the same script: the reference of its ECO
R14_SYNTH_DIR := $(BUILD)/r14/synth
.PHONY: r14-synth
r14-synth: $(R14_SYNTH_DIR)/wadmal_pse.v

$(R14_SYNTH_DIR)/wadmal_pse.v: $(BUILD)/r14/src/files.f tools/synth.tcl constraints/func.sdc
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; start=$$(date +%s); \
	gatesyn tools/synth.tcl out=$(@D) files=$< threads=$(SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log; \
	echo "r14-synth: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/synth.log
	@grep -h -e 'FLOW-040' -e 'PROOF-001' $(@D)/synth.log
	@echo "r14-synth: worst slack by ideal clocks $$(awk '/worst slack/ {print $$3}' $(@D)/results.txt) ps"
