# Order and layers of the pins along each die edge against a released footprint
# tclsh check_pin_order.tcl RELEASE.footprint LAYOUT.def

source [file join [file dirname [info script]] check_common.tcl]

# Die box and every pin's box and layers, from a footprint list or a DEF
proc read_pins {file} {
  set text [read_file $file]
  set statements [dict create]
  if {[regexp {\nDIEAREA ([^;]*);} $text -> die]} {
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    foreach statement [lrange [split $section ";"] 1 end] {
      if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
        dict set statements $name $statement
      } elseif {[string trim $statement] ne ""} {
        error "pin not read: [string range [string trim $statement] 0 80]"
      }
    }
  } else {
    set die ""
    foreach line [split $text \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      switch -- [lindex $line 0] {
        die {set die [lindex $line 1]}
        pin {dict set statements [lindex $line 1] [lindex $line 2]}
        macro {}
        default {error "unread line: [string range $line 0 80]"}
      }
    }
  }

  set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die]
  if {[llength $points] < 6 || [dict size $statements] == 0} {
    error "no die area or no pins"
  }
  set xs [lmap {- x y} $points {set x}]
  set ys [lmap {- x y} $points {set y}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

  # Shapes are given about the pin's place and turn with its orientation
  set turns {N {1 0 0 1} S {-1 0 0 -1} W {0 -1 1 0} E {0 1 -1 0} FN {-1 0 0 1} FS {1 0 0 -1} FW {0 -1 -1 0} FE {0 1 1 0}}
  set pins [dict create]
  dict for {name statement} $statements {
    set places [regexp -all -inline {(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement]
    set shapes [regexp -all -inline {LAYER\s+(\S+)[^(+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement]
    if {[llength $places] != 4 || $shapes eq {} || ![dict exists $turns [lindex $places 3]]} {
      error "pin $name: not one placed port of rectangles"
    }
    lassign $places - x y orientation
    lassign [dict get $turns $orientation] a b c d
    set layers {}
    set xs {}
    set ys {}
    foreach {- layer x0 y0 x1 y1} $shapes {
      lappend layers $layer
      foreach {dx dy} [list $x0 $y0 $x1 $y1] {
        lappend xs [expr {$x + $a * $dx + $b * $dy}]
        lappend ys [expr {$y + $c * $dx + $d * $dy}]
      }
    }
    dict set pins $name [list [lsort -unique $layers] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  return [list $box $pins]
}

# Pins of each edge from the south or the west, with the supplies and stray pins counted apart
proc edge_orders {box pins} {
  lassign $box die_x0 die_y0 die_x1 die_y1
  set edges [dict create west {} east {} north {} south {}]
  set supplies 0
  set stray {}
  foreach name [lsort [dict keys $pins]] {
    lassign [dict get $pins $name] layers x0 y0 x1 y1
    if {$name in {VDD VSS} && $layers eq "M9"} {
      incr supplies
      continue
    }
    set touched {}
    if {$x0 <= $die_x0} {
      lappend touched west [expr {($y0 + $y1) / 2}]
    }
    if {$x1 >= $die_x1} {
      lappend touched east [expr {($y0 + $y1) / 2}]
    }
    if {$y0 <= $die_y0} {
      lappend touched south [expr {($x0 + $x1) / 2}]
    }
    if {$y1 >= $die_y1} {
      lappend touched north [expr {($x0 + $x1) / 2}]
    }
    if {[llength $touched] != 2} {
      lappend stray $name
      continue
    }
    lassign $touched edge along
    dict lappend edges $edge [list "$name [join $layers /]" $along]
  }
  dict for {edge entries} $edges {
    dict set edges $edge [lmap entry [lsort -real -index 1 $entries] {lindex $entry 0}]
  }
  return [list $edges $supplies $stray]
}

if {[llength $argv] != 2} {
  puts "usage: tclsh check_pin_order.tcl RELEASE.footprint LAYOUT.def"
  exit 1
}
lassign $argv release_file layout_file

foreach role {release layout} file [list $release_file $layout_file] {
  if {[catch {read_pins $file} result]} {
    check 0 "[file tail $file]: $result"
    continue
  }
  lassign [edge_orders {*}$result] orders($role) supplies stray
  check [expr {$stray eq {}}] [format "%s: %d pins on one die edge each, %d supply pins left out, %d elsewhere%s" \
    [file tail $file] [expr {[dict size [lindex $result 1]] - $supplies - [llength $stray]}] $supplies [llength $stray] \
    [expr {$stray eq {} ? "" : " ([lrange $stray 0 4])"}]]
}
if {![info exists orders(release)] || ![info exists orders(layout)]} {
  puts "$failures failed"
  exit 1
}

# Each edge in the release's order
foreach edge {west east north south} {
  set release [dict get $orders(release) $edge]
  set layout [dict get $orders(layout) $edge]
  set first -1
  set differ 0
  for {set index 0} {$index < max([llength $release], [llength $layout])} {incr index} {
    if {[lindex $release $index] ne [lindex $layout $index]} {
      if {$first < 0} {
        set first $index
      }
      incr differ
    }
  }
  set from [expr {$edge in {west east} ? "south" : "west"}]
  if {$first < 0 && $layout eq {}} {
    check 1 "$edge edge: no pins, as in the release"
  } elseif {$first < 0} {
    check 1 "$edge edge: [llength $layout] pins in the release's order and layers"
  } else {
    set found [expr {$first < [llength $layout] ? [lindex $layout $first] : "no pin"}]
    set wanted [expr {$first < [llength $release] ? [lindex $release $first] : "no pin"}]
    check 0 "$edge edge: [llength $layout] pins (release [llength $release]), $differ places differ, the first\
      pin [expr {$first + 1}] from the $from, $found where the release has $wanted"
  }
}

# Both lanes' copy outputs on the east edge
foreach role {release layout} {
  set copies($role) [llength [lsearch -all -regexp [dict get $orders($role) east] {^copy[01]_}]]
}
check [expr {$copies(layout) == $copies(release) && $copies(layout) > 0}] \
  "east edge: $copies(layout) copy pins (copy0_* and copy1_*), release $copies(release)"

puts "$failures failed"
exit [expr {$failures > 0}]
