# Pin placement: header input west, copies east, register port and scan north

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {double([$die xMin]) / $dbu}]
set ::die_y0 [expr {double([$die yMin]) / $dbu}]
set ::die_x1 [expr {double([$die xMax]) / $dbu}]
set ::die_y1 [expr {double([$die yMax]) / $dbu}]
set ::centre_x [expr {($::die_x0 + $::die_x1) / 2}]
set ::centre_y [expr {($::die_y0 + $::die_y1) / 2}]

# Bits of a port, most significant first
proc port_bits {port} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[string first "$port\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 910 "no port $port"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Pitch of a layer across the edge that its pins sit on
proc track_pitch {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  return [expr {double($pitch) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Spread pins evenly from one end of a span to the other, alternating layers
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  set capacity 0
  foreach layer $layers {
    set capacity [expr {$capacity + abs($to - $from) / [track_pitch $layer] / 2}]
  }
  puts [format "Pins: %d on the %s edge from %.2f to %.2f um, room for %d on every other %s track" \
    $count $edge $from $to [expr {int($capacity)}] [join $layers " and "]]
  if {$count > $capacity} {
    utl::error FLW 911 "$count pins do not fit $edge from $from to $to (room for [expr {int($capacity)}])"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    switch $edge {
      west  { set location [list $::die_x0 $along]; set size [list 0.192 $width] }
      east  { set location [list $::die_x1 $along]; set size [list 0.192 $width] }
      north { set location [list $along $::die_y1]; set size [list $width 0.192] }
      south { set location [list $along $::die_y0]; set size [list $width 0.192] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set edge_margin 2.0

# Header input along the whole west edge
set west_pins [concat [port_bits hdr_valid] [port_bits hdr_ready] [port_bits hdr_window] [port_bits hdr_desc]]
spread_pins $west_pins west [expr {$::die_y1 - $edge_margin}] [expr {$::die_y0 + $edge_margin}] {M4 M6}

# Copy lanes on the east edge, lane 0 in the upper half and lane 1 in the lower half
foreach lane {0 1} from [list [expr {$::die_y1 - $edge_margin}] [expr {$::centre_y - 0.5}]] \
    to [list [expr {$::centre_y + 0.5}] [expr {$::die_y0 + $edge_margin}]] {
  set lane_pins [concat [port_bits copy${lane}_valid] [port_bits copy${lane}_header] [port_bits copy${lane}_desc]]
  spread_pins $lane_pins east $from $to {M4 M6}
}

# North edge
# A level may lay its north pins out as on an edge LRE_NORTH_EDGE um wide and scale them
# to its own die, so that a narrower die keeps the order of the wider one's north edge
set north_edge [expr {$::die_x1 - $::die_x0}]
if {[info exists ::env(LRE_NORTH_EDGE)]} {
  set north_edge $::env(LRE_NORTH_EDGE)
}
set ::north_scale [expr {($::die_x1 - $::die_x0) / $north_edge}]
set north_centre [expr {($::die_x0 + $::die_x0 + $north_edge) / 2}]
proc north_x {x} {
  return [expr {$::die_x0 + ($x - $::die_x0) * $::north_scale}]
}

# Clocks and resets at the north centre
spread_pins {reg_rst_n reg_clk core_clk core_rst_n} north [north_x [expr {$north_centre - 2.0}]] \
  [north_x [expr {$north_centre + 2.0}]] {M5}

# Register port east of the clocks
set register_pins [concat [port_bits reg_req] [port_bits reg_we] [port_bits reg_addr] [port_bits reg_wdata] \
  [port_bits reg_ack] [port_bits reg_rdata]]
spread_pins $register_pins north [north_x [expr {$north_centre + 3.0}]] [north_x [expr {$north_centre + 27.0}]] {M5 M7}

# Scan pins over the strips that the chains are stitched in, reg_clk chain west of the clocks
set scan_in [lreverse [port_bits scan_in]]
set scan_out [lreverse [port_bits scan_out]]
set core_chains [expr {[llength $scan_in] - 1}]
set strip [expr {($north_edge - 2 * $edge_margin) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip_x [expr {$::die_x0 + $edge_margin + ($chain + 0.5) * $strip}]
  spread_pins [list [lindex $scan_in $chain] [lindex $scan_out $chain]] north \
    [north_x [expr {$strip_x - 1.0}]] [north_x [expr {$strip_x + 1.0}]] {M7}
}
spread_pins [list scan_en [lindex $scan_in end] [lindex $scan_out end]] north \
  [north_x [expr {$north_centre - 6.0}]] [north_x [expr {$north_centre - 3.0}]] {M7}
