# Simulation (poppy): scan shift through the placed chains, four-state reset, the testbench at each push depth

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

.PHONY: check-shift check-shift-case check-reset-x check-reset-x-case bench-depth check-pair-rule-case

# Scan shift
SHIFT_NETLIST ?= $(LAYOUT_DIR)/placed.v
SHIFT_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv

check-shift: $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(SIM_DIR)/shift
	@flops=$$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7' $(SHIFT_NETLIST)); listed=$$(grep -vc '^#' $(SHIFT_CHAINS)); \
	plain=$$(grep -cE '^ *(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' $(SHIFT_NETLIST)); \
	echo "$$flops scan flops, $$listed in chains, $$plain other flops or latches"; \
	test $$flops -gt 0 && test $$flops -eq $$listed && test $$plain -eq 0
	$(SIM) -nospecify --top scan_shift_tb $(SHIFT_NETLIST) tests/scan_shift_tb.sv +chains=$(SHIFT_CHAINS) \
	  > $(SIM_DIR)/shift/run.log 2>&1 || { grep -E "^chain|FAIL|rror" $(SIM_DIR)/shift/run.log | head -40; exit 1; }
	grep -E "^chain|^SHIFT" $(SIM_DIR)/shift/run.log
	grep -q "^SHIFT PASS" $(SIM_DIR)/shift/run.log

# Chain 5 loses one link, and only that chain may fail
check-shift-case: $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(CELL_COPIES) $(MACRO_MODELS)
	mkdir -p $(SIM_DIR)/shift_case
	tclsh tests/cases/scan_break.tcl $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SIM_DIR)/shift_case/broken.v 5 200
	! $(SIM) -nospecify --top scan_shift_tb $(SIM_DIR)/shift_case/broken.v tests/scan_shift_tb.sv \
	  +chains=$(SHIFT_CHAINS) > $(SIM_DIR)/shift_case/run.log 2>&1
	grep -E "^chain  5 .* [1-9][0-9]* wrong$$" $(SIM_DIR)/shift_case/run.log
	test $$(grep -c " 0 wrong$$" $(SIM_DIR)/shift_case/run.log) -eq 16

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
