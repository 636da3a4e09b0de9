# Placement and routing of the cells that a repair on a routed database changed.
# START_MASTER and START_PLACE map each cell's name to its master and place before the repair.

# Cells that the repair left as they were stay in place while the others are legalized
proc place_changed_cells {block start_master} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every signal net on a new, resized or moved cell are taken out, to be routed
# again. Returns the number of such cells and the nets' names.
proc unroute_changed_nets {block start_master start_place} {
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
        && [dict get $start_place $name] eq [$inst getLocation]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed [dict keys $nets]]
}

set ::routed_repair_dir [file dirname [file normalize [info script]]]

# Parasitics of the routed wires from RULES, written to SPEF. With an extractor in
# OPTIONS the layout goes to it as DEF (flow/extract.tcl), and the cuts there take the
# resistance of the kit's RC table. Otherwise the session extracts.
proc extract_to_spef {rules spef options} {
  if {![dict exists $options extractor] || [dict get $options extractor] eq ""} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    return
  }
  set def [file rootname $spef].def
  write_def $def
  set script [file join $::routed_repair_dir extract.tcl]
  exec env LRE_LEFS=[dict get $options lefs] LRE_DEF=$def LRE_RC=[dict get $options rc] LRE_RULES=$rules \
    LRE_SPEF=$spef [dict get $options extractor] -no_init -exit $script >@ stdout 2>@ stderr
}

# Constraints SDC read in MODE over those in force. The port budgets count from the
# mean clock arrival, which is chosen again on the extracted wires, as sign-off chooses
# it. The modes differ in the case analysis on the scan ports, which is cleared first.
proc read_mode {sdc mode {options {}}} {
  foreach port [get_ports {scan_en scan_in[*]}] {
    catch {unset_case_analysis $port}
  }
  set ::env(LRE_MODE) $mode
  set ::clock_tree_built 1
  source $sdc
  if {[dict exists $options fixed_outputs] && [dict get $options fixed_outputs]} {
    fix_output_budgets
  }
}

# Output budgets that count from a reference register, as {port side value clock pin}
proc referenced_outputs {} {
  set channel [file tempfile path .sdc]
  close $channel
  write_sdc $path
  set channel [open $path]
  set found {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{(.+?)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]$} \
        $line -> value clock side pin port]} {
      lappend found [list $port $side $value $clock $pin]
    }
  }
  close $channel
  file delete $path
  return $found
}

# The router times an output budget against its reference register as a capture clock,
# at the register's early arrival and with reconvergence credit. Sign-off takes the
# register's arrival on the data's own side and gives no credit, and on lre that read
# the outputs 26 ps under sign-off in func. Each such budget is set again from the clock
# edge, less that arrival: the latest over the corners for setup, the earliest for hold.
proc fix_output_budgets {} {
  set budgets [referenced_outputs]
  set arrivals [dict create]
  foreach budget $budgets {
    lassign $budget port side value clock pin
    if {![dict exists $arrivals $side,$pin]} {
      dict set arrivals $side,$pin [get_property [get_pins $pin] arrival_${side}_rise]
    }
  }

  # Every arrival is read before the first delay changes, since each change sends the
  # timer over the whole block again
  foreach budget $budgets {
    lassign $budget port side value clock pin
    set_output_delay [expr {$value - [dict get $arrivals $side,$pin]}] -clock [get_clocks $clock] -$side [get_ports $port]
  }
}

proc read_extracted {rules spef options} {
  extract_to_spef $rules $spef $options
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extracted_hold_report {label margin} {
  puts [format "final hold %s: setup %.1f ps (slow), hold %.1f ps (fast), %d endpoints under the margin" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    [llength [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1]]]
}

# Hold repair at FF on extracted wires. Every endpoint under MARGIN gets hold delay,
# and only the nets of new or resized cells are routed again. OPTIONS may name the
# modes to repair in turn (func and shift, as sign-off times them; by default the
# flow's constraints, which leave scan_en free) and an extractor. Returns the number
# of changed cells and the nets routed again.
proc repair_extracted_hold {rules spef sdc margin markers fill_cells seed {options {}}} {
  set block [ord::get_db_block]
  set modes flow
  if {[dict exists $options modes] && [dict get $options modes] ne ""} {
    set modes [dict get $options modes]
  }
  read_extracted $rules $spef $options
  set missed 0
  foreach mode $modes {
    read_mode $sdc $mode $options
    set label [expr {$mode eq "flow" ? "before" : "before, $mode"}]
    extracted_hold_report $label $margin
    if {[worst_slack -min -corner fast] < $margin} {
      set missed 1
    }
  }
  if {!$missed} {
    if {$modes ne "flow"} {
      read_mode $sdc flow
    }
    return [list 0 {}]
  }

  set start_master [dict create]
  set start_place [dict create]
  foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental
  set hold_cells {}
  if {[info exists ::env(LRE_HOLD_CELLS)]} {
    set hold_cells $::env(LRE_HOLD_CELLS)
  }
  if {$hold_cells ne ""} {
    unset_dont_use $hold_cells
  }
  set setup_margin {}
  if {[dict exists $options setup_margin] && [dict get $options setup_margin] ne ""} {
    set setup_margin [list -setup_margin [dict get $options setup_margin]]
  }
  foreach mode $modes {
    if {[llength $modes] > 1} {
      read_mode $sdc $mode $options
    }
    repair_timing -hold -hold_margin $margin {*}$setup_margin -skip_pin_swap -skip_gate_cloning \
      {*}$::env(LRE_ROUTED_HOLD_OPTIONS)
  }
  if {$hold_cells ne ""} {
    set_dont_use $hold_cells
  }

  place_changed_cells $block $start_master
  lassign [unroute_changed_nets $block $start_master $start_place] changed nets
  puts "final hold: $changed cells new, resized or moved, [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $markers -or_seed $seed -droute_end_iter 64 -verbose 0
  if {[file exists $markers] && [file size $markers] > 0} {
    utl::error FLW 960 "router markers left after the hold repair, see $markers"
  }

  filler_placement $fill_cells
  global_connect
  read_extracted $rules $spef $options
  foreach mode $modes {
    read_mode $sdc $mode $options
    set label [expr {$mode eq "flow" ? "after" : "after, $mode"}]
    extracted_hold_report $label $margin
  }
  if {$modes ne "flow"} {
    read_mode $sdc flow
  }
  return [list $changed $nets]
}

# Hold at FF in every mode after the last repair. The repair can stop with endpoints
# still under MARGIN, where padding them would take setup below its margin, so those
# are listed, and any under FLOOR fails the stage. EXTRACT reads the wires again first.
proc check_hold_floor {rules spef sdc margin floor extract {options {}}} {
  set modes flow
  if {[dict exists $options modes] && [dict get $options modes] ne ""} {
    set modes [dict get $options modes]
  }
  if {$extract} {
    read_extracted $rules $spef $options
  }
  set missed {}
  foreach mode $modes {
    read_mode $sdc $mode $options
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
      puts [format "final hold %s: %s at %.1f ps, under the margin" $mode \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set worst [worst_slack -min -corner fast]
    puts [format "final hold %s: worst %.1f ps at FF, floor %.1f ps" $mode $worst $floor]
    if {$worst < $floor} {
      lappend missed [format "%s %.1f ps" $mode $worst]
    }
  }
  if {$modes ne "flow"} {
    read_mode $sdc flow
  }
  if {[llength $missed]} {
    utl::error FLW 961 "hold under the floor of $floor ps after the last repair: [join $missed {, }]"
  }
}
