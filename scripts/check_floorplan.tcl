# Holds a placed layout and the flow's settings to the floorplan and scan targets
# tclsh check_floorplan.tcl PLACED.def SCAN_CHAINS.tsv CONFIG.mk

lassign $argv def_file chains_file config_file
set platform $::env(FLOW_HOME)/platforms/asap7

source [file join [file dirname [info script]] check_common.tcl]

# Flow settings
set settings [read_settings $config_file]
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set min_channel [expr {14.0 + 2 * $halo_x}]

# Sizes of every cell and macro
set sizes [dict create]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
  set macro ""
  foreach line [split [read_file $lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {[regexp {^\s*SITE\s} $line]} {
      set macro ""
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
}

# Layout
set def [read_file $def_file]
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> die_x0 die_y0 die_x1 die_y1
foreach value {die_x0 die_y0 die_x1 die_y1} {
  set $value [expr {double([set $value]) / $dbu}]
}
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
foreach {- x y count step} [regexp -all -inline {ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $def] {
  set core_x0 [expr {min($core_x0, double($x) / $dbu)}]
  set core_y0 [expr {min($core_y0, double($y) / $dbu)}]
  set core_x1 [expr {max($core_x1, double($x + $count * $step) / $dbu)}]
  set core_y1 [expr {max($core_y1, double($y) / $dbu + 0.27)}]
}

set section [string range $def [string first "\nCOMPONENTS" $def] [string first "END COMPONENTS" $def]]
set macros {}
set cells {}
set unplaced 0
foreach statement [lrange [split $section ";"] 1 end] {
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
    continue
  }
  if {![regexp {\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orientation]} {
    incr unplaced
    continue
  }
  lassign [dict get $sizes $master] width height
  if {$orientation in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set entry [list $name $master $x $y [expr {$x + $width}] [expr {$y + $height}] $orientation]
  if {[string match fakeram* $master]} {
    lappend macros $entry
  } else {
    lappend cells $entry
  }
}
check [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"

# Pins
set section [string range $def [string first "\nPINS" $def] [string first "END PINS" $def]]
set pins [dict create]
foreach statement [lrange [split $section ";"] 1 end] {
  if {[regexp {^\s*-\s+(\S+).*LAYER\s+(\S+).*\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> name layer x y]} {
    dict set pins $name [list $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Outline and utilization
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
check [expr {abs($core_height / $core_width - 1.2) < 0.02}] [format "core %.2f x %.2f um, height %.3f times the width" \
  $core_width $core_height [expr {$core_height / $core_width}]]
set used 0.0
foreach entry [concat $macros $cells] {
  lassign $entry name master x0 y0 x1 y1
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set utilization_range {50 60}
if {[dict exists $settings LRE_PLACED_UTILIZATION]} {
  set utilization_range [dict get $settings LRE_PLACED_UTILIZATION]
}
lassign $utilization_range lowest highest
if {[llength $utilization_range] != 2 || ![string is double -strict $lowest] || ![string is double -strict $highest]} {
  error "LRE_PLACED_UTILIZATION is a lowest and a highest percentage, not '$utilization_range'"
}
check [expr {$utilization >= $lowest && $utilization <= $highest}] [format "placed utilization %.1f %% (%s to %s)" \
  $utilization $lowest $highest]

# Macros: unrotated, on the grids, a channel in front of the pin edge, no short rows beside them
check [expr {[llength $macros] == 9}] "nine macros ([llength $macros])"
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
foreach macro $macros {
  lassign $macro name master x0 y0 x1 y1 orientation
  check [expr {$orientation in {N FN}}] "$name is unrotated ($orientation)"
  set site_offset [expr {round(($x0 - $core_x0) * $dbu) % 54}]
  set track_offset [expr {round(($y0 - $die_y0) * $dbu) % 2160}]
  check [expr {$site_offset == 0 && $track_offset == 0}] "$name lies on the site grid and the 2.16 um row and M4 track grid"

  # fakeram pins are on the left edge, which mirroring turns to the right
  if {$orientation eq "N"} {
    set front [list [expr {$x0 - 10.0}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + 10.0}] $y1]
  }
  set clear [expr {[lindex $front 0] >= $core_x0 && [lindex $front 2] <= $core_x1}]
  foreach other $macros {
    if {[lindex $other 0] ne $name && [overlaps $front [lrange $other 2 5]]} {
      set clear 0
    }
  }
  check $clear "$name has 10 um clear in front of its pin edge"

  foreach side {left right} {
    set gap [expr {$side eq "left" ? $x0 - $core_x0 : $core_x1 - $x1}]
    foreach other $macros {
      lassign $other - - ox0 oy0 ox1 oy1
      if {$oy0 < $y1 && $y0 < $oy1 && [lindex $other 0] ne $name} {
        if {$side eq "left" && $ox1 <= $x0 + 1e-6} {
          set gap [expr {min($gap, $x0 - $ox1)}]
        }
        if {$side eq "right" && $ox0 >= $x1 - 1e-6} {
          set gap [expr {min($gap, $ox0 - $x1)}]
        }
      }
    }
    check [expr {$gap >= 0.0 && ($gap <= 2 * $halo_x || $gap >= $min_channel)}] \
      [format "%s: %.2f um to its %s is closed or at least %.1f um" $name $gap $side $min_channel]
  }
}

# Keep-outs: no cell within a macro's halo
set intruders 0
foreach macro $macros {
  lassign $macro name master x0 y0 x1 y1
  set halo [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach cell $cells {
    if {[overlaps $halo [lrange $cell 2 5]]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell in a macro's keep-out ($intruders)"

# West-to-east wiring, by a band free of macros or by the tracks past the lane stacks
set crossing_rule band
if {[dict exists $settings LRE_CROSSING_RULE]} {
  set crossing_rule [dict get $settings LRE_CROSSING_RULE]
}
if {$crossing_rule ni {band tracks}} {
  error "LRE_CROSSING_RULE is band or tracks, not '$crossing_rule'"
}

# Central band free of macros from the west edge to the east
if {$crossing_rule eq "band"} {
  set spans [lsort -real -index 0 [lmap macro $macros {list [lindex $macro 3] [lindex $macro 5]}]]
  set band 0.0
  set reach $core_y0
  foreach span $spans {
    lassign $span low high
    set band [expr {max($band, $low - $reach)}]
    set reach [expr {max($reach, $high)}]
  }
  set band [expr {max($band, $core_y1 - $reach)}]
  check [expr {$band >= 25.0}] [format "widest west-to-east band free of macros %.1f um (25)" $band]
}

# Tracks past the lane stacks
# Where the outline leaves no straight band, the buses pass the lane stacks' west edge
# between the macro rows on M4 and M6, or over a row on M6, because the SRAMs block M1
# to M4 and M5 and M7 run north to south. Every net with pins on both sides of that edge
# must fit two thirds of those tracks, and the rest is left to power straps and local wiring.
proc tracks_within {grid low high} {
  lassign $grid start count step
  set first [expr {max(0, int(ceil(($low - $start) / double($step))))}]
  set last [expr {min($count - 1, int(floor(($high - $start) / double($step))))}]
  return [expr {max(0, $last - $first + 1)}]
}

if {$crossing_rule eq "tracks"} {
  set stacks [lsort -real -index 2 [lmap macro $macros {
    expr {[string match u_lane*u_stack* [lindex $macro 0]] ? $macro : [continue]}
  }]]
  if {$stacks eq {}} {
    error "$def_file: no lane stack (u_lane*u_stack*) to take the crossing line from"
  }
  lassign [lindex $stacks 0] stack - line_x

  # Stretches of the line free of macros
  set spans [lsort -real -index 0 [lmap macro $macros {
    expr {[lindex $macro 2] <= $line_x + 1e-6 && [lindex $macro 4] > $line_x ? [lrange $macro 3 5] : [continue]}
  }]]
  set free {}
  set reach $core_y0
  foreach span $spans {
    lassign $span low - high
    if {$low > $reach} {
      lappend free [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$core_y1 > $reach} {
    lappend free [list $reach $core_y1]
  }

  # Horizontal tracks, as the layout defines them
  foreach layer {M4 M6} {
    set grids($layer) [lsort -unique [lmap {- start count step} \
      [regexp -all -inline "TRACKS Y (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $layer ;" $def] {list $start $count $step}]]
    if {$grids($layer) eq {}} {
      error "$def_file: no horizontal $layer tracks"
    }
  }
  set row_tracks 0
  foreach grid $grids(M6) {
    incr row_tracks [tracks_within $grid [expr {round($core_y0 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
  }
  set free_length 0.0
  set free_tracks 0
  foreach stretch $free {
    lassign [lmap value $stretch {expr {round($value * $dbu)}}] low high
    set free_length [expr {$free_length + double($high - $low) / $dbu}]
    foreach grid [concat $grids(M4) $grids(M6)] {
      incr free_tracks [tracks_within $grid $low $high]
    }
    foreach grid $grids(M6) {
      incr row_tracks [expr {-[tracks_within $grid $low $high]}]
    }
  }
  set budget [expr {int(($free_tracks + $row_tracks) * 2 / 3)}]

  # Nets by the side of each pin: the cell's centre, or the port's place
  set centres [dict create]
  foreach entry [concat $macros $cells] {
    lassign $entry name - x0 - x1
    dict set centres $name [expr {($x0 + $x1) / 2}]
  }
  set section [string range $def [string first "\nNETS" $def] [string first "\nEND NETS" $def]]
  if {![regexp {^\s*NETS\s+(\d+)} $section -> declared]} {
    error "$def_file: no NETS section"
  }
  set read 0
  set nets 0
  set crossing 0
  set unknown 0
  foreach statement [lrange [split $section ";"] 1 end] {
    if {[string trim $statement] eq ""} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)([^+]*)(.*)$} $statement -> net connections options]} {
      error "$def_file: net not read: [string range [string trim $statement] 0 80]"
    }
    incr read
    if {$net in {VDD VSS} || [regexp {\+\s*USE\s+(POWER|GROUND)} $options]} {
      continue
    }
    incr nets
    set sides {}
    foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
      if {$inst eq "PIN" && [dict exists $pins $pin]} {
        set x [lindex [dict get $pins $pin] 1]
      } elseif {[dict exists $centres $inst]} {
        set x [dict get $centres $inst]
      } else {
        incr unknown
        continue
      }
      dict set sides [expr {$x < $line_x ? "west" : "east"}] 1
    }
    if {[dict size $sides] == 2} {
      incr crossing
    }
  }
  if {$read != $declared || $nets == 0} {
    error "$def_file: $read nets read of $declared, $nets of them signal nets"
  }
  set unknown_note [expr {$unknown ? ", $unknown pins of unknown place" : ""}]
  check [expr {$crossing <= $budget && $unknown == 0}] [format "%d of %d nets (supplies left out) have pins\
    west and east of x %.2f um (%s's west edge), %d tracks for them: two thirds of %d on M4 and M6 over\
    %.1f um free of macros and %d on M6 over %.1f um of macros%s" $crossing $nets $line_x $stack $budget \
    $free_tracks $free_length $row_tracks [expr {$core_y1 - $core_y0 - $free_length}] $unknown_note]
}

# Pins: side, layer and bit order
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]
set misplaced {}
dict for {name pin} $pins {
  lassign $pin layer x y
  switch -glob $name {
    hdr_* { set ok [expr {abs($x - $die_x0) < 0.5 && $layer in {M4 M6}}] }
    copy0_* { set ok [expr {abs($x - $die_x1) < 0.5 && $y > $centre_y && $layer in {M4 M6}}] }
    copy1_* { set ok [expr {abs($x - $die_x1) < 0.5 && $y < $centre_y && $layer in {M4 M6}}] }
    reg_* - scan_* { set ok [expr {abs($y - $die_y1) < 0.5 && $layer in {M5 M7}}] }
    VDD - VSS { set ok [expr {$layer eq "M9"}] }
    core_clk - core_rst_n { set ok [expr {abs($y - $die_y1) < 0.5 && abs($x - $centre_x) < 5.0}] }
    default { set ok 0 }
  }
  if {[string match reg_clk $name] || [string match reg_rst_n $name]} {
    set ok [expr {abs($y - $die_y1) < 0.5 && abs($x - $centre_x) < 5.0}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges and layers ([llength $misplaced] not: [lrange $misplaced 0 4])"

set out_of_order {}
foreach bus {hdr_window hdr_desc copy0_header copy0_desc copy1_header copy1_desc} {
  set along {}
  dict for {name pin} $pins {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend along [list $index [lindex $pin 2]]
    }
  }
  set previous ""
  foreach bit [lsort -integer -index 0 $along] {
    if {$previous ne "" && [lindex $bit 1] <= $previous} {
      lappend out_of_order $bus
      break
    }
    set previous [lindex $bit 1]
  }
}
check [expr {[llength $out_of_order] == 0}] "buses in bit order along their edges ($out_of_order)"

# Routing layers: signals on M1 to M7, so M8 and M9 stay power only
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
check [expr {$max_layer eq "M7" && [regexp {^M[1-7]$} $min_layer]}] "signal routing from $min_layer to $max_layer"

# Scan chains
set chains [dict create]
foreach line [split [read_file $chains_file] \n] {
  if {[regexp {^(\d+)\t(\d+)\t(\S+)\t(.+)$} $line -> chain position clock inst]} {
    dict lappend chains $chain [list $clock $inst]
  }
}
check [expr {[dict size $chains] == 17}] "17 scan chains ([dict size $chains])"
set lengths {}
set clocks_ok 1
set sync_ok 1
set listed [dict create]
dict for {chain flops} $chains {
  set expected [expr {$chain < 16 ? "core_clk" : "reg_clk"}]
  if {$chain < 16} {
    lappend lengths [llength $flops]
  }
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] clock inst
    dict incr listed $inst
    if {$clock ne $expected} {
      set clocks_ok 0
    }
    if {[regexp {^(.*(?:sync|reset)[^./]*[./])stage1([^./]*)$} $inst -> head tail]} {
      if {[lindex $flops [expr {$index + 1}] 1] ne "${head}stage2${tail}"} {
        set sync_ok 0
      }
    }
  }
}
check $clocks_ok "chains 0 to 15 on core_clk and chain 16 on reg_clk"
check $sync_ok "each synchronizer's first stage is followed by its second, so none ends a chain"
if {$lengths ne {}} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 4}] "core_clk chains balanced ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops)"
}
set flops [lmap cell $cells {expr {[string match SDF* [lindex $cell 1]] ? [lindex $cell 0] : [continue]}}]
set missing 0
foreach flop $flops {
  if {![dict exists $listed $flop]} {
    incr missing
  }
}
set twice [llength [dict filter $listed value 2*]]
check [expr {$missing == 0 && $twice == 0 && [dict size $listed] == [llength $flops]}] \
  "every scan flop on exactly one chain ([llength $flops] flops, $missing missing, $twice twice)"

puts "$failures failed"
exit [expr {$failures > 0}]
