# Scan chains by location: sixteen on core_clk in strips from west to east, one on reg_clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        set net [$pin getNet]
        break
      }
    }
  }
  return ""
}

# Net at a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan flops by clock, with their places
set flops(core_clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Strips of equal count from west to east; each chain runs down its west half and back up
# its east half, so that it starts and ends near its pins on the north edge
set chains {}
set by_x [lsort -real -index 1 $flops(core_clk)]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $down $up] {lindex $flop 0}]
}
set half [expr {[llength $flops(reg_clk)] / 2}]
set by_x [lsort -real -index 1 $flops(reg_clk)]
set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
lappend chains [lmap flop [concat $down $up] {lindex $flop 0}]

# A synchronizer's first stage is followed by its second, so that it feeds nothing else
# and never ends a chain
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*(?:sync|reset)[^./]*[./])stage1([^./]*)$} $name -> head tail]} {
    continue
  }
  set second [$block findInst ${head}stage2${tail}]
  if {$second eq "NULL"} {
    utl::error FLW 931 "synchronizer stage $name has no second stage"
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index] $inst]
    if {$position >= 0} {
      lset chains $index [linsert [lindex $chains $index] [expr {$position + 1}] $second]
    }
  }
}

# The enable reaches the flops from the same net as the clock gates' test enables,
# behind the port buffer
set scan_en_net [port_net scan_en]
set loads [$scan_en_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_en_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Stitch: SI from the chain's input or the previous flop's QN, so every stage inverts
set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "# chain\tposition\tclock\tinstance"
puts $order_file "# SI of each flop is driven by QN of the one before, so the data inverts at every stage"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set clock [expr {$chain < $core_chains ? "core_clk" : "reg_clk"}]
  set previous [port_net "scan_in\[$chain\]"]
  set first_si [lindex $chains $chain 0]
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SE] connect $scan_en_net
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order_file "$chain\t$position\t$clock\t[$inst getName]"
    incr position
  }

  # The output was tied low until now; it gets a port buffer of its own beside its pin
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  set tie [$tie_net getFirstOutput]
  $port disconnect
  if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_buffered_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  # The chain input gets a port buffer of its own, as buffer_ports skipped it while it drove nothing
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$first_si findITerm SI] getNet] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
  puts "Scan chain $chain on $clock: [llength [lindex $chains $chain]] flops"
}
close $order_file

# The port buffers need their supplies
global_connect
