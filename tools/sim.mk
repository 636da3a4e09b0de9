# Simulation (poppy): scan shift through the placed and the hand-off netlists, four-state reset, the testbench at each push depth, STATUS idle

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_DIR = build/$(LEVEL)/sim

# Kit cell models
# Only the RVT models ship with the platform. The LVT and SLVT cells have the same
# function, so they are simulated with renamed copies made at run time.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
CELL_SETS = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
KIT_CELL_MODELS = $(foreach set,$(CELL_SETS),$(KIT_VERILOG)/stdcell/asap7sc7p5t_$(set).v) $(KIT_VERILOG)/stdcell/empty.v
CELL_COPIES = $(foreach vt,L SL,$(patsubst $(KIT_VERILOG)/stdcell/%.v,$(SIM_DIR)/cells/%_$(vt).v,$(KIT_CELL_MODELS)))
MACRO_MODELS = $(SIM_DIR)/macros/fakeram_256x128.v model/macros/fakeram7_64x256.sv

$(SIM_DIR)/cells/%_L.v: $(KIT_VERILOG)/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_DIR)/cells/%_SL.v: $(KIT_VERILOG)/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The kit's SRAM model ORs each write into the old word, which leaves unknown bits
# from power-up in every word written. The copy stores the written word.
$(SIM_DIR)/macros/fakeram_256x128.v: $(KIT_VERILOG)/fakeram_256x128.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { rm -f $@; exit 1; }

SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(addprefix -v ,$(KIT_CELL_MODELS) $(CELL_COPIES) $(MACRO_MODELS))

.PHONY: check-shift check-shift-case check-shift-final check-shift-final-case check-reset-x check-reset-x-case bench-depth check-pair-rule-case \
  check-status-idle check-status-idle-case

# Scan shift through netlist $(1) with chain list $(2), log in folder $(3)
define shift_sim
	mkdir -p $(3)
	@flops=$$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7' $(1)); listed=$$(grep -vc '^#' $(2)); \
	plain=$$(grep -cE '^ *(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' $(1)); \
	echo "$(1): $$flops scan flops, $$listed in chains, $$plain other flops or latches"; \
	test $$flops -gt 0 && test $$flops -eq $$listed && test $$plain -eq 0
	$(SIM) -nospecify --top scan_shift_tb $(1) tests/scan_shift_tb.sv +chains=$(2) \
	  > $(3)/run.log 2>&1 || { grep -E "^chain|FAIL|rror" $(3)/run.log | head -40; exit 1; }
	grep -E "^chain|^SHIFT" $(3)/run.log
	grep -q "^SHIFT PASS" $(3)/run.log
endef

# Chain 5 of netlist $(1) with chain list $(2) loses one link in a copy in folder $(3), and
# only that chain may fail
define shift_sim_case
	mkdir -p $(3)
	tclsh tests/cases/scan_break.tcl $(1) $(2) $(3)/broken.v 5 200
	! $(SIM) -nospecify --top scan_shift_tb $(3)/broken.v tests/scan_shift_tb.sv +chains=$(2) > $(3)/run.log 2>&1
	grep -E "^chain  5 .* [1-9][0-9]* wrong$$" $(3)/run.log
	test $$(grep -c " 0 wrong$$" $(3)/run.log) -eq 16
endef

# Placed netlist, as stitched (CI)
SHIFT_NETLIST ?= $(LAYOUT_DIR)/placed.v
SHIFT_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv

check-shift: $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(CELL_COPIES) $(MACRO_MODELS)
	$(call shift_sim,$(SHIFT_NETLIST),$(SHIFT_CHAINS),$(SIM_DIR)/shift)

check-shift-case: $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(CELL_COPIES) $(MACRO_MODELS)
	$(call shift_sim_case,$(SHIFT_NETLIST),$(SHIFT_CHAINS),$(SIM_DIR)/shift_case)

# Hand-off netlists, as make views writes them, with the chains traced in each and
# compared with the stitched list. The frozen block's netlist comes with that of its
# ECO, whose chains are the block's. The views folders are set after this file is read,
# so the netlists are looked for in the recipes.
FINAL_SHIFT = $(VIEWS_DIR)/shift
FINAL_NETLISTS = $(VIEWS_DIR)/lre.v
ifeq ($(LEVEL),lre)
ECO_SHIFT = $(ECO_VIEWS_DIR)/shift
FINAL_NETLISTS += $(ECO_VIEWS_DIR)/lre.v
endif
TRACE_LEFS = $(ECO_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Chains of netlist $(1) as traced into list $(2), against the stitched list $(3)
TRACE_CHAINS = LRE_NETLIST=$(1) LRE_LEFS='$(TRACE_LEFS)' LRE_CHAINS=$(3) LRE_OUT=$(2) \
  $(ROUTER) -exit scripts/trace_chains.tcl
STITCHED_CHAINS = $(LAYOUT_DIR)/scan_chains.tsv

check-shift-final: $(CELL_COPIES) $(MACRO_MODELS)
	for netlist in $(FINAL_NETLISTS); do \
	  test -f $$netlist || { echo "$$netlist is missing: make views writes it"; exit 1; }; \
	  shift=$$(dirname $$netlist)/shift; mkdir -p $$shift; \
	  $(call TRACE_CHAINS,$$netlist,$$shift/chains.tsv,$(STITCHED_CHAINS)) > $$shift/trace.log 2>&1 || \
	    { grep -E "^FAIL|^chains|rror" $$shift/trace.log | head -20; exit 1; }; \
	  grep -E "^(links|chains)" $$shift/trace.log; \
	done
	$(call shift_sim,$(VIEWS_DIR)/lre.v,$(FINAL_SHIFT)/chains.tsv,$(FINAL_SHIFT))
ifeq ($(LEVEL),lre)
	$(call shift_sim,$(ECO_VIEWS_DIR)/lre.v,$(ECO_SHIFT)/chains.tsv,$(ECO_SHIFT))
endif

# In a copy of each hand-off netlist with one link of chain 5 broken, the trace must
# find the link and the shift must fail on that chain alone. Against a stitched list
# with two flops of chain 3 swapped, the trace must find both.
check-shift-final-case: $(CELL_COPIES) $(MACRO_MODELS)
	for netlist in $(FINAL_NETLISTS); do \
	  shift=$$(dirname $$netlist)/shift; mkdir -p $$shift/case; \
	  tclsh tests/cases/scan_break.tcl $$netlist $$shift/chains.tsv $$shift/case/broken.v 5 200 || exit 1; \
	  ! $(call TRACE_CHAINS,$$shift/case/broken.v,$$shift/case/broken.tsv,$(STITCHED_CHAINS)) \
	    > $$shift/case/broken_trace.log 2>&1 || exit 1; \
	  grep "^FAIL  chain 5 position 199: the link reaches 2 scan inputs" $$shift/case/broken_trace.log || exit 1; \
	  awk -F'\t' -v OFS='\t' '$$1 == 3 && $$2 == 10 {$$2 = 11; print; next} $$1 == 3 && $$2 == 11 {$$2 = 10} {print}' \
	    $(STITCHED_CHAINS) > $$shift/case/swapped.tsv; \
	  ! $(call TRACE_CHAINS,$$netlist,$$shift/case/swapped_traced.tsv,$$shift/case/swapped.tsv) \
	    > $$shift/case/swapped_trace.log 2>&1 || exit 1; \
	  grep "^FAIL  [0-9]* traced and [0-9]* stitched positions, 2 differ" $$shift/case/swapped_trace.log || exit 1; \
	done
	$(call shift_sim_case,$(VIEWS_DIR)/lre.v,$(FINAL_SHIFT)/chains.tsv,$(FINAL_SHIFT)/case)
ifeq ($(LEVEL),lre)
	$(call shift_sim_case,$(ECO_VIEWS_DIR)/lre.v,$(ECO_SHIFT)/chains.tsv,$(ECO_SHIFT)/case)
endif

# Four-state reset, RTL and synthesized netlist
check-reset-x: $(RTL_FILES) $(SYNTH_NETLIST) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(SIM_DIR)/reset_x
	$(SIM) --top reset_x_tb $(RTL_FILES) tests/reset_x_tb.sv > $(SIM_DIR)/reset_x/rtl.log 2>&1 || \
	  { grep -E "FAIL|rror" $(SIM_DIR)/reset_x/rtl.log | head -20; exit 1; }
	grep -q "^RESET X PASS" $(SIM_DIR)/reset_x/rtl.log
	$(SIM) -nospecify --top reset_x_tb $(SYNTH_NETLIST) tests/reset_x_tb.sv > $(SIM_DIR)/reset_x/synth.log 2>&1 || \
	  { grep -E "FAIL|rror" $(SIM_DIR)/reset_x/synth.log | head -20; exit 1; }
	grep -q "^RESET X PASS" $(SIM_DIR)/reset_x/synth.log
	@echo "reset-x: RTL and synthesized netlist pass"

# The walker without the reset of its queue count must leave the copy valids unknown
RESET_CASE_DIR = $(SIM_DIR)/reset_x_case

check-reset-x-case: $(RTL_FILES) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(RESET_CASE_DIR)
	rm -f $(RESET_CASE_DIR)/lre_walker.sv
	patch -s -o $$(realpath $(RESET_CASE_DIR))/lre_walker.sv rtl/lre_walker.sv tests/cases/walker_count_no_reset.patch
	! $(SIM) --top reset_x_tb $(subst rtl/lre_walker.sv,$(RESET_CASE_DIR)/lre_walker.sv,$(RTL_FILES)) \
	  tests/reset_x_tb.sv > $(RESET_CASE_DIR)/run.log 2>&1
	grep -m 1 "copy0_valid is x" $(RESET_CASE_DIR)/run.log
	grep -q "^FATAL.*RESET X FAIL" $(RESET_CASE_DIR)/run.log

# Testbench runs, as the sign-off command lists them, with the pair rule bound into the walker
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(a.removeprefix("+test=") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_CHECKS = tests/lre_pair_rule.sv

# Every run with the engine and the model at one push depth
# The model takes the depth from LRE_PUSH_DEPTH, and tests/push_depth.sv gives the engine
# under the testbench the same value by defparam.
PUSH_DEPTH_SIM ?= 5
DEPTH_DIR = $(SIM_DIR)/push_depth_$(PUSH_DEPTH_SIM)

bench-depth: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) tests/push_depth.sv $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(DEPTH_DIR)
	@failed=""; for test in $(BENCH_TESTS); do \
	  log=$(DEPTH_DIR)/$$test.log; \
	  $(SIM) -DLRE_PUSH_DEPTH=$(PUSH_DEPTH_SIM) --top lre_tb --top push_depth $(RTL_FILES) $(BENCH_FILES) \
	    $(BENCH_CHECKS) tests/push_depth.sv +test=$$test +period_ns=0.909 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "depth $(PUSH_DEPTH_SIM) $$test: $$(grep -E '^[0-9]+ headers' $$log)"; \
	  else \
	    echo "depth $(PUSH_DEPTH_SIM) $$test: FAIL (exit $$status), see $$log"; grep -m 5 -E "FAIL|rror" $$log; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "failed at depth $(PUSH_DEPTH_SIM):$$failed"; exit 1; }

# A walker that lets one pair start two groups must fire the testbench's pair rule
PAIR_CASE_DIR = $(SIM_DIR)/pair_rule_case

check-pair-rule-case: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(PAIR_CASE_DIR)
	rm -f $(PAIR_CASE_DIR)/lre_walker.sv
	patch -s -o $$(realpath $(PAIR_CASE_DIR))/lre_walker.sv rtl/lre_walker.sv tests/cases/walker_pair_two_starts.patch
	! $(SIM) --top lre_tb $(subst rtl/lre_walker.sv,$(PAIR_CASE_DIR)/lre_walker.sv,$(RTL_FILES)) $(BENCH_FILES) \
	  $(BENCH_CHECKS) +test=ordering +period_ns=0.909 > $(PAIR_CASE_DIR)/run.log 2>&1
	grep -m 1 "pair rule broken" $(PAIR_CASE_DIR)/run.log

# STATUS idle against the edge of each header's last copy, on the RTL
STATUS_FILES = model/lre_model_pkg.sv tests/status_idle_tb.sv
STATUS_DIR = $(SIM_DIR)/status_idle

check-status-idle: $(RTL_FILES) $(STATUS_FILES) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(STATUS_DIR)
	$(SIM) --top status_idle_tb $(RTL_FILES) $(STATUS_FILES) > $(STATUS_DIR)/run.log 2>&1 || \
	  { grep -E "^FAIL|FATAL|rror" $(STATUS_DIR)/run.log | head -20; exit 1; }
	grep -E "trials" $(STATUS_DIR)/run.log
	test "$$(tail -n 1 $(STATUS_DIR)/run.log)" = "STATUS IDLE PASS"

# A walker that reports idle while jobs wait in its queue must fail it
STATUS_CASE_DIR = $(SIM_DIR)/status_idle_case

check-status-idle-case: $(RTL_FILES) $(STATUS_FILES) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(STATUS_CASE_DIR)
	rm -f $(STATUS_CASE_DIR)/lre_walker.sv
	patch -s -o $$(realpath $(STATUS_CASE_DIR))/lre_walker.sv rtl/lre_walker.sv tests/cases/walker_idle_or_count.patch
	! $(SIM) --top status_idle_tb $(subst rtl/lre_walker.sv,$(STATUS_CASE_DIR)/lre_walker.sv,$(RTL_FILES)) \
	  $(STATUS_FILES) > $(STATUS_CASE_DIR)/run.log 2>&1
	grep -m 3 "^FAIL .*: STATUS\[0\] 1, expected 0$$" $(STATUS_CASE_DIR)/run.log
	grep -q "^FATAL.*STATUS IDLE FAIL" $(STATUS_CASE_DIR)/run.log
