# Hold at FF on the extracted wires
# The flow repairs hold on estimated wires, and on the routed grade the header
# inputs read 12 to 16 ps lower once extracted. Here the routed block is extracted
# with the kit's rules, every endpoint under LRE_FINAL_HOLD_MARGIN at FF gets hold
# delay, and only the nets of new or resized cells are routed again.
source $::env(LRE_FLOW_DIR)/routed_repair.tcl

set ::final_hold_margin $::env(LRE_FINAL_HOLD_MARGIN)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/final_hold.spef

# The port budgets count from the mean clock arrival, which is chosen again on the
# extracted wires, as sign-off chooses it
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(LRE_SDC)
}

proc hold_report {label} {
  puts [format "final hold %s: setup %.1f ps (slow), hold %.1f ps (fast), %d endpoints under the margin" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    [llength [find_timing_paths -path_delay min -corner fast -slack_max $::final_hold_margin -group_path_count 100000 \
      -endpoint_path_count 1]]]
}

define_process_corner -ext_model_index 0 X
read_extracted $spef
hold_report before

if {[worst_slack -min -corner fast] < $::final_hold_margin} {
  set start_master [dict create]
  set start_place [dict create]
  foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::final_hold_margin -hold_missed_only -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap

  place_changed_cells $block $start_master
  lassign [unroute_changed_nets $block $start_master $start_place] changed nets
  puts "final hold: $changed cells new, resized or moved, [llength $nets] nets routed again"
  global_route -end_incremental
  set markers $::env(REPORTS_DIR)/final_hold_drc.rpt
  detailed_route -output_drc $markers -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 0
  if {[file exists $markers] && [file size $markers] > 0} {
    utl::error FLW 960 "router markers left after the hold repair, see $markers"
  }

  filler_placement $::env(LRE_FINAL_FILL_CELLS)
  global_connect
  read_extracted $spef
  hold_report after
}
