# Placed-design gate of the flow: unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies.
# Environment: LRE_DB (placed database), LRE_SDC, LRE_MODE, FLOW_HOME. Each
# mode runs in a session of its own, so that no constraint of one mode stays
# behind in the next.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Libraries at the slow corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_*.lib*]] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib
read_db $::env(LRE_DB)
set block [ord::get_db_block]

# Object queries that find nothing
# Every get_* in the constraints must match, unless it is written -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command lre_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [lre_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "constraint matches nothing: @COMMAND@ $args"
    }
    return $found
  }]
}

# Unconstrained endpoints
set mode $::env(LRE_MODE)
read_sdc $::env(LRE_SDC)
sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock}
foreach line [split $report "\n"] {
  if {[string match Warning* $line]} {
    fail "$mode: [string trim $line]"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros placed, 9 expected"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

puts "placed checks ($mode): $failures failures"
if {$failures} {
  exit 1
}
