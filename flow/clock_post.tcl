# SRAM clocks, then timing repair with the constraints read again

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LRE_SDC)
estimate_parasitics -placement

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The SRAMs stay on the register tree, which gives each a leaf buffer of its own. One
# clocked late by a long wire needs a string of hold buffers on every input, and one
# clocked early takes the time from its address paths, so both are stopped here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_distance 15.0
set max_offset 30.0

set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts [format "Mean clock arrival at %d core_clk registers: %.1f ps" $count $mean]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm clk]
  set net [$clock_pin getNet]
  set driver [[$net getFirstOutput] getInst]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  set pin_box [$clock_pin getBBox]
  lassign [$driver getLocation] x y
  set distance [expr {double(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / $dbu}]
  set arrival [rise_arrival [get_pins [$macro getName]/clk]]
  set offset [expr {$arrival - $mean}]
  puts [format "SRAM %-28s clock from %s (%s, %d loads), %.1f um away, arrival %.1f ps (%+.1f)" \
    [$macro getName] [$driver getName] [[$driver getMaster] getName] $loads $distance $arrival $offset]
  if {$loads != 1 || $distance > $max_distance || abs($offset) > $max_offset} {
    utl::error FLW 940 [format "clock of %s: %d loads, %.1f um from its buffer, %+.1f ps from the mean" \
      [$macro getName] $loads $distance $offset]
  }
}

# The grade keeps hold delay off the header registers' nets, which feed the encode trees
if {[info exists ::env(LRE_HOLD_AFTER_FORK)] && $::env(LRE_HOLD_AFTER_FORK)} {
  source $::env(LRE_FLOW_DIR)/hold_fork.tcl
}

# Hold delay cells
# The kit's delay cells fall under the flow's dont-use patterns. A level that names
# them in LRE_HOLD_CELLS lets hold repair alone use them, after setup repair.
if {[info exists ::env(LRE_HOLD_CELLS)] && $::env(LRE_HOLD_CELLS) ne ""} {
  repair_timing_helper -setup
  unset_dont_use $::env(LRE_HOLD_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(LRE_HOLD_CELLS)
} else {
  repair_timing_helper
}

# Port buffers
# Repair can fold a port's buffer into the logic behind it (hdr_valid once went
# straight into an inverter), and sign-off wants a buffer at every switching
# port. A bare input gets its buffer back here, and every port buffer is kept
# from later repair.
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    lappend port_buffers [[lindex $cells 0] getName]
    continue
  }
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set name [$port getName]
  set index [llength $port_buffers]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name port_buffer_$index -net_name port_buffered_$index
  puts "Port $name: buffer port_buffer_$index put back"
  lappend port_buffers port_buffer_$index
}
set_dont_touch [get_cells $port_buffers]

# The timer's dont-touch does not reach the database, and repair at global route once
# folded the hdr_valid buffer into an AND gate, so the database marks them too
foreach cell [get_cells $port_buffers] {
  [sta::sta_to_db_inst $cell] setDoNotTouch 1
}

detailed_placement
check_placement -verbose
