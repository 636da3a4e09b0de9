# Hold at FF on the extracted wires
# The flow repairs hold on estimated wires, and on the routed grade the header
# inputs read 12 to 16 ps lower once extracted. The routed block is extracted
# with the level's rules and repaired to LRE_FINAL_HOLD_MARGIN at FF.
source $::env(LRE_FLOW_DIR)/routed_repair.tcl

# A level may repair each sign-off mode in turn (LRE_FINAL_HOLD_MODES) and extract
# outside the session (LRE_EXTRACTOR), since the router's own extraction read an SRAM's
# data pins up to 5 ps over their hold in the extractor that sign-off runs.
set options [dict create]
if {[info exists ::env(LRE_FINAL_HOLD_MODES)]} {
  dict set options modes $::env(LRE_FINAL_HOLD_MODES)
}
# Output budgets timed as sign-off times them
if {[info exists ::env(LRE_FINAL_HOLD_FIXED_OUTPUTS)] && $::env(LRE_FINAL_HOLD_FIXED_OUTPUTS) ne ""} {
  dict set options fixed_outputs $::env(LRE_FINAL_HOLD_FIXED_OUTPUTS)
}
if {[info exists ::env(LRE_EXTRACTOR)] && $::env(LRE_EXTRACTOR) ne ""} {
  dict set options extractor $::env(LRE_EXTRACTOR)
  dict set options lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  dict set options rc $::env(SET_RC_TCL)
}

# Setup slack that the repair keeps
if {[info exists ::env(LRE_FINAL_SETUP_MARGIN)] && $::env(LRE_FINAL_SETUP_MARGIN) ne ""} {
  dict set options setup_margin $::env(LRE_FINAL_SETUP_MARGIN)
}

# The final stage reads no dont-use list of its own
if {[info exists ::env(LRE_FINAL_DONT_USE)] && $::env(LRE_FINAL_DONT_USE)} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Routing the new cells' nets can take an endpoint back under the margin, as the
# sibling loads of a net change. A level may run the repair again on the extracted
# result, up to LRE_FINAL_HOLD_ROUNDS times, until a round changes nothing.
set rounds 1
if {[info exists ::env(LRE_FINAL_HOLD_ROUNDS)]} {
  set rounds $::env(LRE_FINAL_HOLD_ROUNDS)
}

define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [repair_extracted_hold $::env(RCX_RULES) $::env(RESULTS_DIR)/final_hold.spef $::env(LRE_SDC) \
    $::env(LRE_FINAL_HOLD_MARGIN) $::env(REPORTS_DIR)/final_hold_drc.rpt $::env(LRE_FINAL_FILL_CELLS) $::env(OR_SEED) \
    $options] changed
  if {$changed == 0} {
    break
  }
}

# A round that changes nothing can still leave endpoints under the margin
if {[info exists ::env(LRE_FINAL_HOLD_FLOOR)] && $::env(LRE_FINAL_HOLD_FLOOR) ne ""} {
  check_hold_floor $::env(RCX_RULES) $::env(RESULTS_DIR)/final_hold.spef $::env(LRE_SDC) $::env(LRE_FINAL_HOLD_MARGIN) \
    $::env(LRE_FINAL_HOLD_FLOOR) [expr {$rounds < 1}] $options
}
