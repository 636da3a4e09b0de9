# Layout of lre: OpenROAD-flow-scripts run on laypnr, from the gatesyn netlist

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
# The name that the project's own make files use for the router
ROUTER = $(LAYPNR)
LAYOUT_DIR = $(CURDIR)/build/$(LEVEL)/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/lre/base
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  SDC_FILE=$(CURDIR)/$(SDC_FILE) DONT_USE_CELLS='$(DONT_USE_CELLS) $(LEVEL_DONT_USE)' $(LEVEL_FLOW_ARGS)

# Options of the router's own repair_timing for repairs on a routed database, which
# stock OpenROAD does not take: no cell moves, no new placement, no rebuilt logic, and
# for hold no padding at ends that already meet the margin
export LRE_ROUTED_HOLD_OPTIONS = -hold_missed_only -skip_cell_moves -skip_remap
export LRE_ROUTED_SETUP_OPTIONS = -skip_cell_moves -skip_placing_again -skip_remap

# Runs ORFS steps $(2) as stage $(1) when the content of the files $(3) or the command differs from the last run's,
# then writes the stage's database as DEF $(4)
define layout_stage
	@mkdir -p $(LAYOUT_STAMPS) $(LAYOUT_RESULTS)
	@sum=$$( (cat $(3); echo '$(ORFS) $(2)') | sha1sum | cut -c1-40); \
	if [ "$$sum" = "$$(cat $(LAYOUT_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(LAYOUT_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(ORFS) $(2) && \
	  echo 'read_db $(LAYOUT_RESULTS)/$(1).odb; write_def $(LAYOUT_RESULTS)/$(1).def' > $(LAYOUT_RESULTS)/$(1)_def.tcl && \
	  $(LAYPNR) -exit $(LAYOUT_RESULTS)/$(1)_def.tcl > $(LAYOUT_RESULTS)/$(1)_def.log 2>&1 && \
	  echo $$sum > $(LAYOUT_STAMPS)/$(1) && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# The netlist and constraints enter the flow as its synthesis results
layout-inputs: $(SYNTH_NETLIST)
	@mkdir -p $(LAYOUT_RESULTS)
	@cmp -s $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	@cmp -s $(SDC_FILE) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(SDC_FILE) $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Report of a stage's database at SS: slack, utilization, Vt shares
LAYOUT_REPORT = LRE_SDC=$(CURDIR)/$(SDC_FILE) LRE_DB=$(1) LRE_SET_RC=$(LEVEL_SET_RC) $(LAYPNR) -threads $(NUM_CORES) -exit scripts/layout_report.tcl

# One hand-off view $(1) at corner $(2) in mode $(3), from database $(4) with extraction rules $(5), into folder $(6)
LAYOUT_VIEW = LRE_VIEW=$(1) LRE_CORNER=$(2) LRE_VIEW_MODE=$(3) LRE_DB=$(4) LRE_RULES=$(5) LRE_OUT=$(6) \
  LRE_SDC=$(CURDIR)/$(SDC_FILE) $(LAYPNR) -threads $(NUM_CORES) -exit flow/views.tcl

.PHONY: layout-inputs
