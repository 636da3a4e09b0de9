# SRAM clocks back on the tree, then timing repair with the constraints read again

set block [ord::get_db_block]

# Leaf nets of a clock before any clock gate: driven by a tree buffer and loading flop clock pins
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set has_flops 1
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$has_flops && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM joins the leaf whose driver is nearest its clock pin
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no leaf of $net_name for $inst_name"
  }
  $pin connect $best
  puts [format "SRAM %s clocked from %s, %.1f um from its driver" $inst_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LRE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
