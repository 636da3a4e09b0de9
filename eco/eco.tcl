# Kit update ECO on the routed lre database

set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(LRE_KIT)
set out $::env(LRE_OUT)
set work $::env(LRE_WORK)
file mkdir $out $work

proc report_slack {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [join $lines "\n"]
  return $lines
}

source [file join [file dirname [info script]] .. flow routed_repair.tcl]

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Libraries by corner
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

read_db $::env(LRE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LRE_SDC)

# Updated wire RC
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Start state for the change record
set start_master [dict create]
set start_place [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_master [$inst getName] [$master getName]
  dict set start_place [$inst getName] [$inst getLocation]
  if {![$master isBlock] && ![is_fill $master]} {
    incr start_cells
  }
}

# Banned cells
set channel [open $kit/dont_use.txt]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use [concat $banned [split $::env(LRE_DONT_USE)]]

set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} {
    continue
  }
  set replacement [$db findMaster [regsub {_SL$} $name _L]]
  if {$replacement eq "NULL"} {
    utl::error FLW 950 "no LVT cell for [$inst getName] ($name)"
  }
  $inst swapMaster $replacement
  lappend swapped [$inst getName]
}
puts "banned cells found and swapped: [llength $swapped]"

# Parasitics of the routed wires, from the updated extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $work/before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/before.spef
}
set before [report_slack before]
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# Setup repair, only where the updated RC leaves a miss
set rerouted {}
if {[worst_slack -max] < 0} {
  remove_fillers
  global_route -start_incremental

  # Moving existing cells would break the frozen placement, so repair only sizes and adds cells.
  repair_timing -setup -skip_gate_cloning -skip_pin_swap {*}$::env(LRE_ROUTED_SETUP_OPTIONS)

  place_changed_cells $block $start_master
  set rerouted [lindex [unroute_changed_nets $block $start_master $start_place] 1]
  global_route -end_incremental
  detailed_route -output_drc $work/eco_route_drc.rpt -verbose 0

  filler_placement [split $::env(LRE_FILL_CELLS)]
  global_connect
}

# Hold at FF, on the extracted wires and with the constraints read again on them.
# The chip's floor of 10 ps plus the gap seen between this step and sign-off.
# Each sign-off mode is repaired in turn, on wires that the extractor outside this
# session reads, with the kit's cut resistance.
set options [dict create modes $::env(LRE_HOLD_MODES) extractor $::env(LRE_EXTRACTOR) lefs $::env(LRE_LEFS) \
  rc $kit/setRC.tcl]
set hold [repair_extracted_hold $kit/rcx_patterns.rules $work/after.spef $::env(LRE_SDC) $::env(LRE_HOLD_MARGIN) \
  $work/eco_hold_drc.rpt $::env(LRE_FILL_CELLS) $::env(LRE_SEED) $options]
set rerouted [lsort -unique [concat $rerouted [lindex $hold 1]]]
set after [report_slack after]

# Change record
set added 0
set resized 0
set moved 0
set remaining 0
set slvt 0
set end_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [is_fill $master]} {
    continue
  }
  incr end_cells
  if {[$master getName] in $banned} {
    incr remaining
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![dict exists $start_master $name]} {
    incr added
  } elseif {[dict get $start_master $name] ne [$master getName] && $name ni $swapped} {
    incr resized
  } elseif {[dict get $start_place $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name master} $start_master {
  if {[$block findInst $name] eq "NULL" && ![regexp {^(FILLER|DECAP)} $master]} {
    incr removed
  }
}
set changed [expr {[llength $swapped] + $resized + $added + $removed + $moved}]
set share [expr {100.0 * $changed / $start_cells}]

set channel [open $out/eco_changes.rpt w]
puts $channel [join [list \
  "standard cells at start: $start_cells" \
  "standard cells at end: $end_cells" \
  "banned cells swapped: [llength $swapped]" \
  "cells resized: $resized" \
  "cells added: $added" \
  "cells removed: $removed" \
  "cells moved: $moved" \
  "nets rerouted: [llength $rerouted]" \
  [format "standard cells changed: %d, %.2f %% (at most 25 %%)" $changed $share] \
  "banned cells remaining: $remaining" \
  "SLVT cells: $slvt" \
  {*}$before {*}$after] "\n"]
close $channel
set channel [open $out/eco_changes.txt w]
foreach name $swapped {
  puts $channel "swapped $name"
}
foreach name $rerouted {
  puts $channel "rerouted $name"
}
close $channel

if {$remaining > 0} {
  utl::error FLW 951 "$remaining banned cells remain"
}
if {$share > 25.0} {
  utl::error FLW 952 [format "%.2f %% of the standard cells changed, over 25 %%" $share]
}

write_db $out/final.odb
write_def $out/final.def
