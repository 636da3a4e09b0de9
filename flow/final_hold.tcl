# Hold at FF on the extracted wires
# The flow repairs hold on estimated wires, and on the routed grade the header
# inputs read 12 to 16 ps lower once extracted. The routed block is extracted
# with the level's rules and repaired to LRE_FINAL_HOLD_MARGIN at FF.
source $::env(LRE_FLOW_DIR)/routed_repair.tcl

define_process_corner -ext_model_index 0 X
repair_extracted_hold $::env(RCX_RULES) $::env(RESULTS_DIR)/final_hold.spef $::env(LRE_SDC) \
  $::env(LRE_FINAL_HOLD_MARGIN) $::env(REPORTS_DIR)/final_hold_drc.rpt $::env(LRE_FINAL_FILL_CELLS) $::env(OR_SEED)
