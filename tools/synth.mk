# Synthesis (gatesyn) and equivalence (eqcheck) of lre

FLOW_HOME ?= /opt/orfs/flow
PUSH_DEPTH ?= 5
SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3000

SYNTH_DIR ?= build/$(LEVEL)/synth
EQ_DIR ?= build/$(LEVEL)/eq
SYNTH_NETLIST = $(SYNTH_DIR)/lre.v
SDC_FILE = constraints/lre.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_KIT_LIBS = $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib
CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_LIBS = $(CELL_LIBS) $(MACRO_KIT_LIBS)

comma := ,
empty :=
space := $(empty) $(empty)
eq_liberty = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: synth eq-synth eq-layout

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl design.json $(LEVEL_KIT_FILES)
	mkdir -p $(SYNTH_DIR)
	LRE_MODE=flow FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	LRE_KIT_DONT_USE=$(KIT_UPDATE)/dont_use.txt \
	PUSH_DEPTH=$(PUSH_DEPTH) SDC_FILE=$(SDC_FILE) RTL_FILES="$(RTL_FILES)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log

# Equivalence of the synthesized netlist with the RTL
eq-synth: $(EQ_DIR)/synth/report.json

$(EQ_DIR)/synth/report.json: $(SYNTH_NETLIST) tools/eqcheck/job.yaml.in
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	gatesyn ref --top lre $(addprefix --lib ,$(EQ_LIBS)) -G PUSH_DEPTH=$(PUSH_DEPTH) \
	  --findings $(EQ_DIR)/synth/in/findings.txt -o $(EQ_DIR)/synth/in/ref.v $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/lre.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	sed -e "s|@LIBERTY@|$(eq_liberty)|" -e "s|@CONSTANTS@||" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/synth/job.yaml
	cd "$$(realpath $(EQ_DIR)/synth)" && eqcheck --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	grep Verdict $(EQ_DIR)/synth/run.log

# Equivalence of the layout netlist (LAYOUT_NETLIST, after scan stitching) with
# the RTL, in functional mode: scan_en is held at 0 and the scan outputs, which
# the RTL ties low, are left out on both sides.
eq-layout: $(EQ_DIR)/layout/report.json

$(EQ_DIR)/layout/report.json: $(LAYOUT_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.tcl
	test -n "$(LAYOUT_NETLIST)"
	rm -rf $(EQ_DIR)/layout
	mkdir -p $(EQ_DIR)/layout/in
	gatesyn ref --top lre $(addprefix --lib ,$(EQ_LIBS)) -G PUSH_DEPTH=$(PUSH_DEPTH) --remove-port scan_out \
	  --findings $(EQ_DIR)/layout/in/findings.txt -o $(EQ_DIR)/layout/in/ref.v $(RTL_FILES)
	tclsh tools/eqcheck/drop_outputs.tcl $(LAYOUT_NETLIST) $(EQ_DIR)/layout/in/lre.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/layout/in/stages
	sed -e "s|@LIBERTY@|$(eq_liberty)|" -e "s|@CONSTANTS@|scan_en: 0|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/layout/job.yaml
	cd "$$(realpath $(EQ_DIR)/layout)" && eqcheck --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	grep Verdict $(EQ_DIR)/layout/run.log
