# Kit update and ECO of the routed lre layout

ECO_DIR = $(CURDIR)/build/eco
ECO_KIT = $(ECO_DIR)/kit
ECO_OUT = $(CURDIR)/build/lre_eco

# Fill and decap cells that the ECO puts back, as the flow fills
ECO_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

.PHONY: eco kit-update check-eco-case

eco: $(ECO_OUT)/final.gds
	cat $(ECO_OUT)/eco_changes.rpt
	python3 eco/check_frozen.py $(LAYOUT_DIR)/final.def $(ECO_OUT)/final.def

# The comparison must fail on a copy with one pin and one macro moved
check-eco-case: $(ECO_OUT)/final.def
	mkdir -p $(ECO_DIR)/case
	sed -e '/^PINS /,/^END PINS/{0,/+ FIXED ( [0-9]*/s/+ FIXED ( \([0-9]*\)/+ FIXED ( 1\1/}' \
	  -e 's/\(u_group.u_table.u_ram fakeram_256x128 + FIXED ( \)\([0-9]*\)/\11\2/' $< > $(ECO_DIR)/case/moved.def
	! python3 eco/check_frozen.py $(LAYOUT_DIR)/final.def $(ECO_DIR)/case/moved.def > $(ECO_DIR)/case/check.log
	grep -q "pins changed" $(ECO_DIR)/case/check.log
	grep -q "1 moved" $(ECO_DIR)/case/check.log

kit-update: $(ECO_KIT)/dont_use.txt

$(ECO_KIT)/dont_use.txt: eco/kit_update.py
	python3 eco/kit_update.py $(ECO_KIT)
