# Woodlark-LRE build: synthesis, layout and sign-off

# Levels
# lre is the frozen 1.1 GHz design and lre_eco its kit-update ECO (eco.mk). lre_1250 is
# the 1.25 GHz grade of the same RTL, built on the updated kit from synthesis on:
# make LEVEL=lre_1250 gds. lre_compact is the 1.1 GHz block in a smaller outline, also
# on the updated kit.
LEVEL ?= lre
KIT_UPDATE = $(CURDIR)/build/eco/kit
ifeq ($(LEVEL),lre)
FLOW_CONFIG = flow/config.mk
LEVEL_SET_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
LEVEL_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
else ifeq ($(LEVEL),lre_1250)
export LRE_GRADE = 1250
FLOW_CONFIG = flow/lre_1250.mk
else ifeq ($(LEVEL),lre_compact)
export LRE_UPDATED_KIT = 1
FLOW_CONFIG = flow/lre_compact.mk
else
$(error LEVEL is lre, lre_1250 or lre_compact, not $(LEVEL))
endif

# The grade and the derivative are laid out on the updated kit
ifneq ($(LEVEL),lre)
LEVEL_KIT_FILES = $(addprefix $(KIT_UPDATE)/,dont_use.txt setRC.tcl rcx_patterns.rules)
LEVEL_SET_RC = $(KIT_UPDATE)/setRC.tcl
LEVEL_RULES = $(KIT_UPDATE)/rcx_patterns.rules
LEVEL_DONT_USE = $(shell cat $(KIT_UPDATE)/dont_use.txt)
LEVEL_FLOW_ARGS = SET_RC_TCL=$(LEVEL_SET_RC) RCX_RULES=$(LEVEL_RULES)
endif

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include ci.mk
include eco.mk
include tools/eco.mk

NUM_CORES = 8
export FLOW_HOME

# The platform's config overwrites DONT_USE_CELLS, so the flow gets it on the command line.
# Flops without a scan twin stay out, and so do the plain flops that the scan swap replaces.
# Flops and clock gates stay LVT when they are resized.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQN* DFFLQN* DHLx* DLLx* \
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

FLOW_FILES = $(sort flow/config.mk $(FLOW_CONFIG)) $(SDC_FILE) $(LEVEL_KIT_FILES)

# Slack at SS, utilization and Vt shares of stage $(1) in both modes; $(2) is 1 once the clock tree is built
define stage_report
	for mode in func shift; do \
	  LRE_MODE=$$mode LRE_TREE=$(2) $(call LAYOUT_REPORT,$(LAYOUT_RESULTS)/$(1).odb) > $(LAYOUT_DIR)/$(1)_$$mode.rpt 2>&1 || exit 1; \
	  grep -E "^(wns|tns|hold|utilization|slvt|banned)" $(LAYOUT_DIR)/$(1)_$$mode.rpt | sed "s/^/$(1) $$mode /"; \
	done
endef

.PHONY: floorplan place cts global-route route final gds views signoff early check-floorplan check-floorplan-case \
  check-floorplan-compact-case check-pin-order check-pin-order-case hold-census hold-census-case timer-correlation \
  timer-correlation-case check-release-footprint check-release-footprint-case check-eco-release-def hold-floor-case \
  check-targets check-targets-case check-views check-views-case check-views-sdc-case picture power-sources clean-layout

floorplan: synth layout-inputs
	$(call layout_stage,2_floorplan,do-1_synth do-floorplan,$(SYNTH_NETLIST) $(FLOW_FILES) \
	  flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/macros_compact.tcl flow/macro_common.tcl flow/pdn.tcl)

place: floorplan
	$(call layout_stage,3_place,do-place,$(LAYOUT_RESULTS)/2_floorplan.odb $(FLOW_FILES) flow/scan_stitch.tcl)
	cp $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_DIR)/placed.def
	cp $(LAYOUT_RESULTS)/scan_chains.tsv $(LAYOUT_DIR)/scan_chains.tsv
	$(call stage_report,3_place,0)

cts: place
	$(call layout_stage,4_cts,do-cts,$(LAYOUT_RESULTS)/3_place.odb $(FLOW_FILES) flow/clock_pre.tcl flow/clock_post.tcl \
	  flow/hold_fork.tcl)
	$(call stage_report,4_cts,1)

route: cts
	$(call layout_stage,5_route,do-route,$(LAYOUT_RESULTS)/4_cts.odb $(FLOW_FILES) flow/route_pre.tcl)

# Global route alone, to judge a floorplan before detailed routing
global-route: cts
	$(ORFS) do-grt

final: route
	$(call layout_stage,6_final,do-finish,$(LAYOUT_RESULTS)/5_route.odb $(FLOW_FILES) flow/final_pre.tcl flow/final_hold.tcl \
	  flow/routed_repair.tcl flow/extract.tcl tools/layout.mk)
	cp -p $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp -p $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def

# The GDS is merged again only for a new database, so that a sign-off run reading it is left alone
gds: final
	@if [ $(LAYOUT_DIR)/final.gds -nt $(LAYOUT_DIR)/final.odb ]; then \
	  echo "gds: final.odb unchanged"; \
	else \
	  $(ORFS) do-gds && cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds; \
	fi

# Floorplan and scan targets of the placed design
check-floorplan: place
	tclsh scripts/check_floorplan.tcl $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_chains.tsv $(FLOW_CONFIG)

# The check must fail on a floorplan that breaks every rule it holds
check-floorplan-case:
	! tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad_chains.tsv flow/config.mk

# Outline, starting utilization, SLVT share and banned cells of the final layout
check-targets: final
	tclsh scripts/check_targets.tcl $(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_DIR)/final.def $(FLOW_CONFIG)

# The check must fail on each target, from a floorplan and a final layout that break them
check-targets-case:
	! tclsh scripts/check_targets.tcl tests/cases/targets_bad_floorplan.def tests/cases/targets_bad_final.def \
	  flow/config.mk > build/check_targets_case.log
	test $$(grep -c "^FAIL" build/check_targets_case.log) -eq 4

# Picture of the final layout, small enough to commit beside a run record
picture: final
	QT_QPA_PLATFORM=offscreen LRE_DEF=$(LAYOUT_DIR)/final.def LRE_PNG=$(LAYOUT_DIR)/final_full.png \
	  openroad -no_init -exit scripts/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	python3 scripts/png_quantize.py $(LAYOUT_DIR)/final_full.png $(LAYOUT_DIR)/final.png

# Hand-off views, each written from the level's final database in a session of its own.
# The frozen block's views come with those of its ECO.
VIEWS_DIR = $(CURDIR)/build/$(LEVEL)/views
ECO_VIEWS_DIR = $(ECO_OUT)/views
VIEW_CORNERS = SS TT FF

# A written SDC must stand alone, without a path into the sign-off command's installation
# and without a source command
sdc_signoff_path = grep -n /opt/signoff $(1)
sdc_source = grep -nE '(^|[;[{])[[:space:]]*source[[:space:]]' $(1)

# Views of one level from database $(1) and GDS $(2), extracted with rules $(3), into folder $(4)
define write_views
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2) $(4)/lre.gds
	for view in lef netlist; do \
	  $(call LAYOUT_VIEW,$$view,SS,func,$(1),$(3),$(4)) > $(4)/$$view.log 2>&1 || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  for view in spef lib; do \
	    $(call LAYOUT_VIEW,$$view,$$corner,func,$(1),$(3),$(4)) > $(4)/$${view}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  $(call LAYOUT_VIEW,sdc,SS,$$mode,$(1),$(3),$(4)) > $(4)/sdc_$$mode.log 2>&1 || exit 1; \
	  ! $(call sdc_signoff_path,$(4)/lre_$$mode.sdc) && ! $(call sdc_source,$(4)/lre_$$mode.sdc) || \
	    { echo "lre_$$mode.sdc does not stand alone"; exit 1; }; \
	done
	rm -f $(4)/constraints_*.tcl
	ls $(4)
endef

ifeq ($(LEVEL),lre)
VIEW_FOLDERS = $(VIEWS_DIR) $(ECO_VIEWS_DIR)

views: gds $(ECO_OUT)/final.gds
	$(call write_views,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/final.gds,$(LEVEL_RULES),$(VIEWS_DIR))
	$(call write_views,$(ECO_OUT)/final.odb,$(ECO_OUT)/final.gds,$(ECO_KIT)/rcx_patterns.rules,$(ECO_VIEWS_DIR))
	$(MAKE) --no-print-directory check-views check-views-case check-views-sdc-case
else
VIEW_FOLDERS = $(VIEWS_DIR)

views: gds
	$(call write_views,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/final.gds,$(LEVEL_RULES),$(VIEWS_DIR))
	$(MAKE) --no-print-directory check-views
endif

# The guard must find both faults in an SDC that still sources the budget helper
check-views-sdc-case:
	$(call sdc_signoff_path,tests/cases/views_sourced.sdc)
	$(call sdc_source,tests/cases/views_sourced.sdc)

# Timing view $(4) of views folder $(2) against the block's own timing at corner $(3), reported in $(5).
# $(1) is block, which measures the block and writes the wrapper, or model, which compares.
VIEW_CHECK = LRE_CHECK=$(1) LRE_VIEWS=$(2) LRE_CORNER=$(3) LRE_LIB=$(4) LRE_REPORT=$(5) \
  $(ROUTER) -threads $(NUM_CORES) -exit scripts/check_views.tcl

# Each corner of both levels, through a top of one instance
check-views:
	status=0; \
	for views in $(VIEW_FOLDERS); do \
	  mkdir -p $$views/check; \
	  for corner in $(VIEW_CORNERS); do \
	    report=$$views/check/views_$$corner.rpt; \
	    rm -f $$report; \
	    $(call VIEW_CHECK,block,$$views,$$corner) > $$views/check/block_$$corner.log 2>&1 || \
	      { tail -5 $$views/check/block_$$corner.log; status=1; continue; }; \
	    $(call VIEW_CHECK,model,$$views,$$corner,$$views/lre_$$corner.lib,$$report) \
	      > $$views/check/model_$$corner.log 2>&1 || status=1; \
	    echo "== $$views"; cat $$report || { tail -5 $$views/check/model_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The check must fail on the FF timing view read as the SS one
check-views-case:
	rm -f $(VIEWS_DIR)/check/case_SS.rpt
	! $(call VIEW_CHECK,model,$(VIEWS_DIR),SS,$(VIEWS_DIR)/lre_FF.lib,$(VIEWS_DIR)/check/case_SS.rpt) \
	  > $(VIEWS_DIR)/check/case_SS.log 2>&1
	cat $(VIEWS_DIR)/check/case_SS.rpt
	grep -q " FAIL$$" $(VIEWS_DIR)/check/case_SS.rpt

# Pins of the placed layout in release 1.0's order and layers along every edge
check-pin-order: place
	tclsh scripts/check_pin_order.tcl $(RELEASE_FOOTPRINT) $(LAYOUT_DIR)/placed.def

# The check must fail on the east edge alone for a copy of the placed layout with
# copy0_desc[10] and copy0_desc[11] swapped in place
PIN_ORDER_CASE = $(LAYOUT_DIR)/pin_order_case

check-pin-order-case: place
	mkdir -p $(PIN_ORDER_CASE)
	awk -v first='copy0_desc[10]' -v second='copy0_desc[11]' ' \
	  /^PINS /{pins = 1} /^END PINS/{pins = 0} pins && $$1 == "-" {name = $$2} \
	  pins && $$2 == "FIXED" && (name == first || name == second) { \
	    if (NR == FNR) place[name] = $$0; else $$0 = place[name == first ? second : first]} \
	  NR > FNR {print}' $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.def > $(PIN_ORDER_CASE)/swapped.def
	! tclsh scripts/check_pin_order.tcl $(RELEASE_FOOTPRINT) $(PIN_ORDER_CASE)/swapped.def > $(PIN_ORDER_CASE)/swapped.log
	cat $(PIN_ORDER_CASE)/swapped.log
	grep -q "^FAIL  east edge: .*, copy0_desc\[11\] M6 where the release has copy0_desc\[10\] M4$$" $(PIN_ORDER_CASE)/swapped.log
	test $$(grep -c "^FAIL" $(PIN_ORDER_CASE)/swapped.log) -eq 1

# The compact level's rules must fail on a floorplan that breaks them: the group table
# facing the branch tables, a walker channel of 8 um, lane 0's stacks standing on lane
# 1's with 2,400 nets across them, and few cells
FLOORPLAN_COMPACT_CASE = $(LAYOUT_DIR)/floorplan_compact_case

check-floorplan-compact-case:
	mkdir -p $(FLOORPLAN_COMPACT_CASE)
	! tclsh scripts/check_floorplan.tcl tests/cases/floorplan_compact_bad.def tests/cases/floorplan_compact_bad_chains.tsv \
	  flow/lre_compact.mk > $(FLOORPLAN_COMPACT_CASE)/check.log
	cat $(FLOORPLAN_COMPACT_CASE)/check.log
	grep -q "^FAIL  placed utilization" $(FLOORPLAN_COMPACT_CASE)/check.log
	grep -q "^FAIL  u_group.u_table.u_ram has 10 um clear in front of its pin edge" $(FLOORPLAN_COMPACT_CASE)/check.log
	grep -q "^FAIL  u_walker.u_branch0.u_ram: 8.01 um to its right" $(FLOORPLAN_COMPACT_CASE)/check.log
	grep -q "^FAIL  .* nets (supplies left out) have pins west and east" $(FLOORPLAN_COMPACT_CASE)/check.log
	grep -q "^7 failed$$" $(FLOORPLAN_COMPACT_CASE)/check.log

# Supply feed points for the IR check, from the floorplan. The derivative places the
# chip's bump array off its centre.
ifeq ($(LEVEL),lre_compact)
POWER_TOML = signoff/lre_compact_power.toml
else
POWER_TOML = signoff/lre_power.toml
endif
BUMP_OFFSET = $(shell sed -n 's/^export LRE_BUMP_OFFSET = //p' $(FLOW_CONFIG))

power-sources: floorplan
	LRE_DEF=$(LAYOUT_RESULTS)/2_floorplan.def LRE_TOML=$(POWER_TOML) LRE_BUMP_OFFSET=$(or $(BUMP_OFFSET),0) \
	  openroad -no_init -exit scripts/power_sources.tcl

early: place
	signoff run signoff/$(LEVEL).toml --early $(LAYOUT_DIR)/placed.def

# The grade takes the frozen block's slot: same die, every pin in the same place and
# layer. Macros may move for a reason, so their places are only listed.
BLOCK_DEF = $(CURDIR)/build/lre/layout/final.def
GRADE_DEF = $(CURDIR)/build/lre_1250/layout/final.def
FOOTPRINT_CASE = $(CURDIR)/build/lre_1250/footprint_case

check-footprint:
	$(MAKE) --no-print-directory LEVEL=lre final
	$(MAKE) --no-print-directory LEVEL=lre_1250 final
	tclsh scripts/check_footprint.tcl $(BLOCK_DEF) $(GRADE_DEF)

# The comparison must fail on a copy of the grade with copy0_valid moved 0.144 um along the edge
check-footprint-case:
	mkdir -p $(FOOTPRINT_CASE)
	awk '/^    - copy0_valid /{pin = 1} pin && /FIXED/{$$5 += 144; pin = 0} {print}' \
	  $(GRADE_DEF) > $(FOOTPRINT_CASE)/moved_pin.def
	! tclsh scripts/check_footprint.tcl $(BLOCK_DEF) $(FOOTPRINT_CASE)/moved_pin.def > $(FOOTPRINT_CASE)/moved_pin.log
	cat $(FOOTPRINT_CASE)/moved_pin.log
	grep -q "^FAIL  1 of .* pins changed" $(FOOTPRINT_CASE)/moved_pin.log

# Every level from the netlist to GDS, the ECO, the grade and the derivative included, then the
# project's own checks and the sign-off command on each level. Each runs even when
# one before it fails, and any failure fails the target. SIGNOFF_ARGS passes --record
# or --release to the command.
SIGNOFF_ARGS =
OWN_CHECKS = check-placed check-floorplan check-targets check-macro-liberty check-reset-x \
  check-eco check-eco-case views check-shift-final check-shift-final-case check-release-def \
  check-release-footprint check-release-footprint-case hold-census hold-census-case check-eco-release-def
GRADE_CHECKS = check-placed check-floorplan check-targets check-reset-x views check-shift-final \
  check-shift-final-case check-footprint check-footprint-case check-release-def hold-floor-case hold-census
COMPACT_CHECKS = check-placed check-floorplan check-floorplan-compact-case check-pin-order check-pin-order-case \
  check-targets check-reset-x views check-shift-final check-shift-final-case check-release-def hold-census

signoff: gds placed-netlist $(ECO_OUT)/final.gds
	status=0; \
	$(MAKE) --no-print-directory LEVEL=lre_1250 gds placed-netlist || status=1; \
	$(MAKE) --no-print-directory LEVEL=lre_compact gds placed-netlist || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in $(GRADE_CHECKS); do $(MAKE) --no-print-directory LEVEL=lre_1250 $$check || status=1; done; \
	for check in $(COMPACT_CHECKS); do $(MAKE) --no-print-directory LEVEL=lre_compact $$check || status=1; done; \
	for level in lre lre_eco lre_1250 lre_compact; do signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; done; \
	exit $$status

# Hold buffers of the routed layout by the endpoints that they serve, with hold at FF
# with and without them in both modes, and the workload's power at TT by group from a
# sign-off power run of its own. The census is build/$(LEVEL)/census/census.rst.
CENSUS_DIR = $(CURDIR)/build/$(LEVEL)/census
CENSUS_SIGNOFF = build/$(LEVEL)/census/signoff
CENSUS_LEFS = $(ECO_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

hold-census: gds
	mkdir -p $(CENSUS_DIR)
	signoff run signoff/$(LEVEL).toml --only power --out $(CENSUS_SIGNOFF)
	for mode in func shift; do \
	  LRE_DB=$(LAYOUT_DIR)/final.odb LRE_RULES=$(LEVEL_RULES) LRE_SDC=$(CURDIR)/$(SDC_FILE) LRE_MODE=$$mode \
	    LRE_EXTRACTOR=$(ECO_EXTRACTOR) LRE_LEFS='$(CENSUS_LEFS)' LRE_RC=$(LEVEL_SET_RC) \
	    LRE_OUT=$(CENSUS_DIR) $(ROUTER) -threads $(NUM_CORES) -exit scripts/hold_census.tcl \
	    > $(CENSUS_DIR)/$$mode.log 2>&1 || { tail -20 $(CENSUS_DIR)/$$mode.log; exit 1; }; \
	  grep "^census" $(CENSUS_DIR)/$$mode.log; \
	done
	LRE_OUT=$(CENSUS_DIR) LRE_POWER=$(CURDIR)/$(CENSUS_SIGNOFF)/power/instances.tsv python3 scripts/hold_census.py

# The summary must fail on a power table with one line that does not parse
hold-census-case:
	rm -rf $(CENSUS_DIR)/case
	mkdir -p $(CENSUS_DIR)/case
	for mode in func shift; do mkdir -p $(CENSUS_DIR)/case/$$mode; cp $(CENSUS_DIR)/$$mode/*.tsv $(CENSUS_DIR)/case/$$mode/; done
	sed '5000s/\t\([0-9.e-]*\)\t\([0-9.e-]*\)$$/\t\1x\t\2/' $(CENSUS_SIGNOFF)/power/instances.tsv \
	  > $(CENSUS_DIR)/case/instances.tsv
	! LRE_OUT=$(CENSUS_DIR)/case LRE_POWER=$(CENSUS_DIR)/case/instances.tsv python3 scripts/hold_census.py \
	  > $(CENSUS_DIR)/case/census.log 2>&1
	cat $(CENSUS_DIR)/case/census.log
	grep -q "line 5000: leakage_w is" $(CENSUS_DIR)/case/census.log

# Setup at the slow corner and hold at the fast one for every endpoint of the final layout, in
# the router against sign-off, on sign-off's parasitics and on the last hold step's own
# extraction. The libraries and LEFs are those that the flow gives its stages. The comparison
# is build/$(LEVEL)/correlation/correlation.txt.
CORRELATION_DIR = $(CURDIR)/build/$(LEVEL)/correlation
CORRELATION_SIGNOFF = build/$(LEVEL)/correlation/signoff
CORRELATION_FLOW_VALUE = $(ORFS) print-$(1) | sed -n 's/^$(1): //p'

timer-correlation:
	test -s $(LAYOUT_DIR)/final.odb
	mkdir -p $(CORRELATION_DIR)
	signoff run signoff/$(LEVEL).toml --only slack --out $(CORRELATION_SIGNOFF)
	slow="$$($(call CORRELATION_FLOW_VALUE,SLOW_LIB_FILES))"; \
	fast="$$($(call CORRELATION_FLOW_VALUE,FAST_LIB_FILES))"; \
	lefs="$$($(call CORRELATION_FLOW_VALUE,TECH_LEF)) $$($(call CORRELATION_FLOW_VALUE,SC_LEF)) \
	  $$($(call CORRELATION_FLOW_VALUE,ADDITIONAL_LEFS))"; \
	if [ -z "$$slow" ] || [ -z "$$fast" ] || [ -z "$$(echo $$lefs)" ]; then echo "the flow gave no libraries or LEFs"; exit 1; fi; \
	for parasitics in signoff step; do \
	  LRE_DB=$(LAYOUT_DIR)/final.odb LRE_SDC=$(CURDIR)/$(SDC_FILE) LRE_PARASITICS=$$parasitics \
	    LRE_OUT=$(CORRELATION_DIR)/router LRE_SLOW_LIBS="$$slow" LRE_FAST_LIBS="$$fast" \
	    LRE_SPEF_SLOW=$(CURDIR)/$(CORRELATION_SIGNOFF)/parasitics/SS.spef \
	    LRE_SPEF_FAST=$(CURDIR)/$(CORRELATION_SIGNOFF)/parasitics/FF.spef \
	    LRE_EXTRACTOR=$(ECO_EXTRACTOR) LRE_LEFS="$$lefs" LRE_RC=$(LEVEL_SET_RC) LRE_RULES=$(LEVEL_RULES) \
	    $(ROUTER) -threads $(NUM_CORES) -exit scripts/timer_correlation.tcl \
	    > $(CORRELATION_DIR)/router_$$parasitics.log 2>&1 || { tail -20 $(CORRELATION_DIR)/router_$$parasitics.log; exit 1; }; \
	  grep "^correlation" $(CORRELATION_DIR)/router_$$parasitics.log; \
	done
	python3 scripts/timer_correlation.py --signoff $(CORRELATION_SIGNOFF)/timing \
	  --router sign-off-parasitics=$(CORRELATION_DIR)/router/signoff \
	  --router step-extraction=$(CORRELATION_DIR)/router/step > $(CORRELATION_DIR)/correlation.txt
	cat $(CORRELATION_DIR)/correlation.txt

# The comparison must fail on a sign-off table with one slack that does not parse
timer-correlation-case:
	rm -rf $(CORRELATION_DIR)/case
	for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(CORRELATION_DIR)/case/$$mode/$$corner; \
	  cp $(CORRELATION_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(CORRELATION_DIR)/case/$$mode/$$corner/; \
	done; done
	awk -F '\t' -v OFS='\t' '$$1 == "slack" && ++count == 100 {$$5 = $$5 "x"} {print}' \
	  $(CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv > $(CORRELATION_DIR)/case/func/SS/sta.tsv
	! python3 scripts/timer_correlation.py --signoff $(CORRELATION_DIR)/case \
	  --router sign-off-parasitics=$(CORRELATION_DIR)/router/signoff > $(CORRELATION_DIR)/case/correlation.log 2>&1
	cat $(CORRELATION_DIR)/case/correlation.log
	grep -q "func/SS/sta.tsv line [0-9]*: slack is '[0-9.-]*x'" $(CORRELATION_DIR)/case/correlation.log

# lre keeps release 1.0's die, pins and macro places. The list was written from release
# 1.0's final DEF by the same script (-write).
RELEASE_FOOTPRINT = runs/release-1.0.footprint
FOOTPRINT_RELEASE_CASE = $(LAYOUT_DIR)/footprint_case

check-release-footprint: final
	tclsh scripts/check_footprint.tcl -release $(RELEASE_FOOTPRINT) $(LAYOUT_DIR)/final.def

# The comparison must fail on a copy of the layout with copy0_valid moved 0.144 um along the edge
check-release-footprint-case: final
	mkdir -p $(FOOTPRINT_RELEASE_CASE)
	awk '/^    - copy0_valid /{pin = 1} pin && /FIXED/{$$5 += 144; pin = 0} {print}' \
	  $(LAYOUT_DIR)/final.def > $(FOOTPRINT_RELEASE_CASE)/moved_pin.def
	! tclsh scripts/check_footprint.tcl -release $(RELEASE_FOOTPRINT) $(FOOTPRINT_RELEASE_CASE)/moved_pin.def \
	  > $(FOOTPRINT_RELEASE_CASE)/moved_pin.log
	cat $(FOOTPRINT_RELEASE_CASE)/moved_pin.log
	grep -q "^FAIL  1 of .* pins changed" $(FOOTPRINT_RELEASE_CASE)/moved_pin.log

# Each level rebuilds to its last release's final DEF, byte for byte
ifeq ($(LEVEL),lre)
RELEASE_DEF_SUM = runs/release-1.2.def.sha256
else ifeq ($(LEVEL),lre_compact)
RELEASE_DEF_SUM = runs/release-1.3-compact.def.sha256
else
RELEASE_DEF_SUM = runs/release-1.4-grade.def.sha256
endif

check-release-def: final
	sha256sum --check $(RELEASE_DEF_SUM)

# The ECO sources the routed-repair script that the grade's last step shares, so its
# DEF is held to release 1.2's as well
check-eco-release-def: $(ECO_OUT)/final.odb
	sha256sum --check runs/release-1.2-eco.def.sha256

# The last hold step must fail when an endpoint stays under the floor: the grade's
# routed layout read with 30 ps of hold uncertainty in place of 10
HOLD_FLOOR_CASE = $(LAYOUT_DIR)/hold_floor_case
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG) flow/config.mk | head -1)

hold-floor-case: final
	mkdir -p $(HOLD_FLOOR_CASE)
	! LRE_DB=$(LAYOUT_DIR)/final.odb LRE_RULES=$(LEVEL_RULES) LRE_SDC=$(CURDIR)/tests/cases/hold_floor_uncertainty.sdc \
	  LRE_EXTRACTOR=$(ECO_EXTRACTOR) LRE_LEFS='$(CENSUS_LEFS)' LRE_RC=$(LEVEL_SET_RC) LRE_OUT=$(HOLD_FLOOR_CASE) \
	  LRE_MARGIN=$(call flow_setting,LRE_FINAL_HOLD_MARGIN) LRE_FLOOR=$(call flow_setting,LRE_FINAL_HOLD_FLOOR) \
	  $(ROUTER) -threads $(NUM_CORES) -exit scripts/hold_floor_case.tcl > $(HOLD_FLOOR_CASE)/case.log 2>&1
	grep "^final hold .*: worst" $(HOLD_FLOOR_CASE)/case.log
	grep -c "under the margin$$" $(HOLD_FLOOR_CASE)/case.log
	grep -q "FLW-0961.* hold under the floor of 10 ps after the last repair: func -.*, shift -" $(HOLD_FLOOR_CASE)/case.log

clean-layout:
	rm -rf $(LAYOUT_DIR)
