# Woodlark-LRE build: synthesis, layout and sign-off

include tools/synth.mk
include tools/layout.mk

NUM_CORES = 8
export FLOW_HOME

# The platform's config overwrites DONT_USE_CELLS, so the flow gets it on the command line.
# Flops without a scan twin stay out, and so do the plain flops that the scan swap replaces.
# Flops and clock gates stay LVT when they are resized.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQN* DFFLQN* DHLx* DLLx* \
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

FLOW_FILES = flow/config.mk $(SDC_FILE)

# Slack at SS, utilization and Vt shares of stage $(1) in both modes; $(2) is 1 once the clock tree is built
define stage_report
	for mode in func shift; do \
	  LRE_MODE=$$mode LRE_TREE=$(2) $(call LAYOUT_REPORT,$(LAYOUT_RESULTS)/$(1).odb) > $(LAYOUT_DIR)/$(1)_$$mode.rpt 2>&1 || exit 1; \
	  grep -E "^(wns|tns|hold|utilization|slvt|banned)" $(LAYOUT_DIR)/$(1)_$$mode.rpt | sed "s/^/$(1) $$mode /"; \
	done
endef

.PHONY: floorplan place cts route final gds signoff early check-floorplan check-floorplan-case picture power-sources clean-layout

floorplan: synth layout-inputs
	$(call layout_stage,2_floorplan,do-1_synth do-floorplan,$(SYNTH_NETLIST) $(FLOW_FILES) \
	  flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl)

place: floorplan
	$(call layout_stage,3_place,do-place,$(LAYOUT_RESULTS)/2_floorplan.odb $(FLOW_FILES) flow/scan_stitch.tcl)
	cp $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_DIR)/placed.def
	cp $(LAYOUT_RESULTS)/scan_chains.tsv $(LAYOUT_DIR)/scan_chains.tsv
	$(call stage_report,3_place,0)

cts: place
	$(call layout_stage,4_cts,do-cts,$(LAYOUT_RESULTS)/3_place.odb $(FLOW_FILES) flow/clock_pre.tcl flow/clock_post.tcl)
	$(call stage_report,4_cts,1)

route: cts
	$(call layout_stage,5_route,do-route,$(LAYOUT_RESULTS)/4_cts.odb $(FLOW_FILES))

final: route
	$(call layout_stage,6_final,do-finish,$(LAYOUT_RESULTS)/5_route.odb $(FLOW_FILES) flow/final_pre.tcl)
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def

gds: final
	$(ORFS) do-gds
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds

# Floorplan and scan targets of the placed design
check-floorplan: place
	tclsh scripts/check_floorplan.tcl $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_chains.tsv flow/config.mk

# The check must fail on a floorplan that breaks every rule it holds
check-floorplan-case:
	! tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad_chains.tsv flow/config.mk

picture: place
	QT_QPA_PLATFORM=offscreen LRE_DEF=$(LAYOUT_DIR)/placed.def LRE_PNG=$(LAYOUT_DIR)/placed.png \
	  openroad -no_init -exit scripts/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# Supply feed points for the IR check, from the floorplan
power-sources: floorplan
	LRE_DEF=$(LAYOUT_RESULTS)/2_floorplan.def LRE_TOML=signoff/lre_power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

early: place
	signoff run signoff/lre.toml --early $(LAYOUT_DIR)/placed.def

signoff: gds
	signoff run signoff/lre.toml

clean-layout:
	rm -rf $(LAYOUT_DIR)
