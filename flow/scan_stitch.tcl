# Scan chains: sixteen on core_clk in strips from west to east, one on reg_clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16

# Order
# With place, each strip is chained by location alone. With gate, the flops of one
# clock gate are kept together, because a link between two gates spans two branches
# of the clock tree and needs hold delay for their skew.
set order place
if {[info exists ::env(LRE_STITCH_ORDER)] && $::env(LRE_STITCH_ORDER) ne ""} {
  set order $::env(LRE_STITCH_ORDER)
}
if {$order ni {place gate}} {
  utl::error FLW 932 "LRE_STITCH_ORDER is place or gate, not '$order'"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates, or with
# AT_GATE the first clock gate on the way
proc clock_source {iterm {at_gate 0}} {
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
    if {$at_gate && [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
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

# Path through a strip: down and up in turn over columns of equal count from west to
# east, one pair of columns unless given more, so that it starts and ends near the
# chain's pins on the north edge
proc serpentine {flops {pairs 1}} {
  set by_x [lsort -real -index 1 $flops]
  set count [llength $by_x]
  set columns [expr {2 * $pairs}]
  set path {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    lappend path {*}[lsort -real $direction -index 2 [lrange $by_x $first $last]]
  }
  return $path
}

# Column pairs for a path through the flops, with columns about
# sqrt(3 * width * height / flops) wide, where the zigzag across a column costs as much
# wire as the runs along the columns
proc column_pairs {flops} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  return [expr {max(1, round(sqrt($width * [llength $flops] / (3 * $height)) / 2))}]
}

# Path through a strip one clock gate at a time. The gates follow their mean position
# along the strip's own path, and each gate's flops take a path of their own. The
# gates of the first and last flops of the strip's path go first and last, so that
# the chain keeps its ends. Where that is one gate, its flops in the second half of
# the path are taken last, apart from the rest.
proc gate_path {flops} {
  set path [serpentine $flops [column_pairs $flops]]
  set count [llength $path]
  set head [lindex $path 0 3]
  set tail [lindex $path end 3]
  set split [expr {$tail eq $head}]
  if {$split} {
    set tail "$head, second half"
  }

  set members [dict create]
  set sums [dict create]
  set position 0
  foreach flop $path {
    set group [lindex $flop 3]
    if {$split && $group eq $head && $position >= $count / 2} {
      set group $tail
    }
    dict lappend members $group $flop
    dict incr sums $group $position
    incr position
  }

  set groups {}
  dict for {group sum} $sums {
    set key [expr {double($sum) / [llength [dict get $members $group]]}]
    if {$group eq $head} {
      set key -1
    } elseif {$group eq $tail} {
      set key $count
    }
    lappend groups [list $group $key]
  }
  set path {}
  foreach group [lsort -real -index 1 $groups] {
    set group_flops [dict get $members [lindex $group 0]]
    lappend path {*}[serpentine $group_flops [column_pairs $group_flops]]
  }
  return $path
}

# Flops of a gate moved from one strip to another, and as many ungated flops of the
# target moved back, the first ones in the given x order. Nothing is returned when the
# target holds too few ungated flops.
proc trade {source target gate port x_order} {
  set moving [lsearch -all -inline -exact -index 3 $source $gate]
  set ungated [lsort -real $x_order -index 1 [lsearch -all -inline -exact -index 3 $target $port]]
  if {[llength $ungated] < [llength $moving]} {
    return {}
  }
  set returning [lrange $ungated 0 [expr {[llength $moving] - 1}]]
  set leaving [dict create]
  foreach flop $returning {
    dict set leaving [lindex $flop 0] 1
  }
  set source [concat [lsearch -all -inline -not -exact -index 3 $source $gate] $returning]
  set target [lmap flop $target {expr {[dict exists $leaving [lindex $flop 0]] ? [continue] : $flop}}]
  return [list $source [concat $target $moving]]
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

# Scan flops by clock, with their places and clock gates
set flops(core_clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [clock_source [$inst findITerm CLK] 1]]
}

# Strips of equal count from west to east
if {$order eq "place"} {
  set sequence [lsort -real -index 1 $flops(core_clk)]
} else {
  # A gated flop sorts at the mean x of its gate and an ungated one at its own x, so
  # that the flops of a gate follow one another
  set gate_x [dict create]
  foreach flop $flops(core_clk) {
    dict lappend gate_x [lindex $flop 3] [lindex $flop 1]
  }
  set gate_size [dict map {gate xs} $gate_x {llength $xs}]
  set gate_x [dict map {gate xs} $gate_x {expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}}]
  set keyed {}
  foreach flop [lsort -index 3 [lsort -real -index 1 $flops(core_clk)]] {
    lassign $flop inst x y gate
    if {$gate ne "core_clk"} {
      set x [dict get $gate_x $gate]
    }
    lappend keyed [list $x $flop]
  }
  set sequence [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}
set total [llength $sequence]
set strips {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend strips [lrange $sequence $first $last]
}

# A gate that a strip boundary cuts goes whole to one side, its smaller part moving,
# and the ungated flops nearest the boundary cross the other way in exchange. A gate
# that reaches past the two strips, or finds too few ungated flops to trade, stays cut.
if {$order eq "gate"} {
  for {set chain 1} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set gate [lindex $sequence $first 3]
    if {$gate eq "core_clk" || [lindex $sequence $first-1 3] ne $gate} {
      continue
    }
    set west [lindex $strips $chain-1]
    set east [lindex $strips $chain]
    set west_count [llength [lsearch -all -exact -index 3 $west $gate]]
    set east_count [llength [lsearch -all -exact -index 3 $east $gate]]
    if {$west_count + $east_count < [dict get $gate_size $gate]} {
      continue
    }
    set eastward [trade $west $east $gate core_clk -increasing]
    set westward [lreverse [trade $east $west $gate core_clk -decreasing]]
    if {$east_count <= $west_count && $westward ne {} || $eastward eq {}} {
      set result $westward
    } else {
      set result $eastward
    }
    if {$result ne {}} {
      lset strips $chain-1 [lindex $result 0]
      lset strips $chain [lindex $result 1]
    }
  }
}

# Each strip becomes one chain along its path, and the reg_clk flops the last chain
set chains {}
foreach strip [concat $strips [list $flops(reg_clk)]] {
  if {$order eq "place"} {
    set path [serpentine $strip]
  } else {
    set path [gate_path $strip]
  }
  lappend chains [lmap flop $path {lindex $flop 0}]
}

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
