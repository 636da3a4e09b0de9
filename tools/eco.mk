# Kit update ECO on laypnr, and its GDS through the flow's merge

ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/lre/base

$(ECO_OUT)/final.odb: $(LAYOUT_DIR)/final.odb $(ECO_KIT)/dont_use.txt eco/eco.tcl flow/routed_repair.tcl flow/extract.tcl $(SDC_FILE) eco.mk tools/layout.mk
	mkdir -p $(ECO_DIR)/work
	LRE_DB=$(LAYOUT_DIR)/final.odb LRE_SDC=$(CURDIR)/$(SDC_FILE) LRE_KIT=$(ECO_KIT) LRE_OUT=$(ECO_OUT) \
	  LRE_WORK=$(ECO_DIR)/work LRE_DONT_USE='$(DONT_USE_CELLS)' LRE_FILL_CELLS='$(ECO_FILL_CELLS)' \
	  LRE_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LRE_SEED=$(ECO_SEED) LRE_HOLD_MODES='$(ECO_HOLD_MODES)' \
	  LRE_EXTRACTOR=$(ECO_EXTRACTOR) LRE_LEFS='$(ECO_LEFS)' \
	  $(LAYPNR) -threads $(NUM_CORES) -exit eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
	  { grep -E "ERROR|Error" $(ECO_DIR)/eco.log | head -20; exit 1; }
	grep -E "^(before|after|final hold) " $(ECO_DIR)/eco.log

# The merge reads the LEF paths of its layer file relative to the DEF, so the DEF goes
# into a results folder of its own, where the flow writes that file.
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs/asap7/lre/base
	cp $(ECO_OUT)/final.def $(ECO_RESULTS)/6_final.def
	$(ORFS) WORK_HOME=$(ECO_FLOW) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@
