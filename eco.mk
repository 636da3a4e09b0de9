# Kit update and ECO of the routed lre layout

ECO_DIR = $(CURDIR)/build/eco
ECO_KIT = $(KIT_UPDATE)
ECO_OUT = $(CURDIR)/build/lre_eco

# Fill and decap cells that the ECO puts back, as the flow fills. Rows next to RVT cells
# take RVT fill, since the implant layers must match.
ECO_FILL_TYPES = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
ECO_FILL_CELLS = $(foreach vt,L R,$(addsuffix _ASAP7_75t_$(vt),$(ECO_FILL_TYPES)))

# The ECO's last hold repair aims 3 ps over the chip's 10 ps at FF, as the flow's last
# repair does. The seed is the flow's.
ECO_HOLD_MARGIN = 13
ECO_SEED = 7

# The hold repair times func and shift in turn, on wires extracted in OpenROAD from
# the layout's DEF
ECO_HOLD_MODES = func shift
ECO_EXTRACTOR = openroad
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)

.PHONY: eco kit-update check-eco check-eco-case

eco: $(ECO_OUT)/final.gds
	cat $(ECO_OUT)/eco_changes.rpt
	$(MAKE) --no-print-directory check-eco

# ECO targets: no banned cell, no macro or pin moved, at most 25% of the cells changed
check-eco: $(ECO_OUT)/final.def $(ECO_KIT)/dont_use.txt
	python3 eco/check_frozen.py $(LAYOUT_DIR)/final.def $< $(ECO_KIT)/dont_use.txt

# The comparison must fail on a copy with one pin and one macro moved, on one with a
# banned cell, and on one with every cell moved
ECO_CASE = $(ECO_DIR)/case

check-eco-case: $(ECO_OUT)/final.def $(ECO_KIT)/dont_use.txt
	mkdir -p $(ECO_CASE)
	sed -e '/^PINS /,/^END PINS/{0,/+ FIXED ( [0-9]*/s/+ FIXED ( \([0-9]*\)/+ FIXED ( 1\1/}' \
	  -e 's/\(u_group.u_table.u_ram fakeram_256x128 + FIXED ( \)\([0-9]*\)/\11\2/' $< > $(ECO_CASE)/moved.def
	! python3 eco/check_frozen.py $(LAYOUT_DIR)/final.def $(ECO_CASE)/moved.def $(ECO_KIT)/dont_use.txt \
	  > $(ECO_CASE)/moved.log
	grep -q "pins changed" $(ECO_CASE)/moved.log
	grep -q "1 moved" $(ECO_CASE)/moved.log
	sed -e '0,/ SDFHx[0-9]*_ASAP7_75t_[LR] + /s/ SDFHx[0-9]*_ASAP7_75t_[LR] + / SDFHx1_ASAP7_75t_SL + /' $< \
	  > $(ECO_CASE)/banned.def
	! python3 eco/check_frozen.py $(LAYOUT_DIR)/final.def $(ECO_CASE)/banned.def $(ECO_KIT)/dont_use.txt \
	  > $(ECO_CASE)/banned.log
	grep -q "^FAIL 1 banned cells remain" $(ECO_CASE)/banned.log
	sed -e '/^COMPONENTS /,/^END COMPONENTS/s/+ PLACED ( \([0-9]*\)/+ PLACED ( 1\1/' $< > $(ECO_CASE)/shifted.def
	! python3 eco/check_frozen.py $(LAYOUT_DIR)/final.def $(ECO_CASE)/shifted.def $(ECO_KIT)/dont_use.txt \
	  > $(ECO_CASE)/shifted.log
	grep -q "^FAIL .* % of the cells changed" $(ECO_CASE)/shifted.log

kit-update: $(ECO_KIT)/dont_use.txt

$(ECO_KIT)/dont_use.txt: eco/kit_update.py
	python3 eco/kit_update.py $(ECO_KIT)

$(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules: $(ECO_KIT)/dont_use.txt ;
