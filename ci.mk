# Landing checks (make ci) and the project's own gates behind them

.PHONY: ci placed-netlist check-placed check-placed-case check-macro-liberty check-macro-liberty-case

ci:
	bash scripts/ci.sh

PLACED_DB = $(LAYOUT_RESULTS)/3_place.odb

# Flow gate on the placed design: unconstrained endpoints, constraints that
# match nothing, illegal macros, unconnected supplies
check-placed:
	for mode in flow func shift; do \
	  LRE_MODE=$$mode LRE_DB=$(PLACED_DB) LRE_SDC=$(SDC_FILE) FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) -exit scripts/check_placed.tcl > $(LAYOUT_DIR)/check_placed_$$mode.log 2>&1 || \
	    { grep -E "^FAIL|placed checks" $(LAYOUT_DIR)/check_placed_$$mode.log | head -20; exit 1; }; \
	  tail -1 $(LAYOUT_DIR)/check_placed_$$mode.log; \
	done

# The gate must fail on a damaged copy, once for each kind of fault
check-placed-case:
	mkdir -p build/ci/case
	LRE_DB=$(PLACED_DB) LRE_BAD_DB=$(CURDIR)/build/ci/case/placed_bad.odb \
	  $(ROUTER) -exit tests/cases/damage_placed.tcl > build/ci/case/damage.log 2>&1
	! LRE_MODE=func LRE_DB=build/ci/case/placed_bad.odb LRE_SDC=tests/cases/unmatched.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) -exit scripts/check_placed.tcl > build/ci/case/check.log 2>&1
	grep -q "constraint matches nothing" build/ci/case/check.log
	grep -q "missing set_input_delay" build/ci/case/check.log
	grep -q "overlap" build/ci/case/check.log
	grep -q "is not on a POWER net" build/ci/case/check.log

# SRAM Liberty copies without power groups, timing equal to the kit's
MACRO_COPIES = build/lre/macros/fakeram_256x128.lib build/lre/macros/fakeram7_64x256.lib

build/lre/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.tcl
	mkdir -p $(@D)
	tclsh scripts/macro_liberty.tcl make $< $@

check-macro-liberty: $(MACRO_COPIES)
	for name in fakeram_256x128 fakeram7_64x256; do \
	  tclsh scripts/macro_liberty.tcl check $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$name.lib build/lre/macros/$$name.lib || exit 1; \
	done

# A copy with one delay changed must fail the check
check-macro-liberty-case: build/lre/macros/fakeram_256x128.lib
	mkdir -p build/ci/case
	sed '0,/"0.218, 0.218"/s//"0.218, 0.219"/' $< > build/ci/case/fakeram_bad.lib
	! tclsh scripts/macro_liberty.tcl check $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib build/ci/case/fakeram_bad.lib

# Netlist of the placed design, scan chains stitched, for equivalence with the RTL
placed-netlist: $(LAYOUT_DIR)/placed.v

$(LAYOUT_DIR)/placed.v: $(PLACED_DB)
	echo 'read_db $(PLACED_DB); write_verilog $@' > $(LAYOUT_DIR)/placed_netlist.tcl
	$(ROUTER) -exit $(LAYOUT_DIR)/placed_netlist.tcl > $(LAYOUT_DIR)/placed_netlist.log 2>&1
