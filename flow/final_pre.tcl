# The platform gives M8 and M9 no resistance, which stops power analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The grade's last hold repair, on extracted wires
if {[info exists ::env(LRE_FINAL_HOLD_MARGIN)]} {
  source $::env(LRE_FLOW_DIR)/final_hold.tcl
}
