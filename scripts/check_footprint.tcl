# Outline, pins and macros of a layout against the slot it takes
# tclsh check_footprint.tcl BLOCK.def GRADE.def       a grade against the block; macros only listed
# tclsh check_footprint.tcl -write LIST RELEASE.def   a release's footprint, written as a list
# tclsh check_footprint.tcl -release LIST LAYOUT.def  a layout against a release's list; macros judged

source [file join [file dirname [info script]] check_common.tcl]

# Die area, every pin's shapes and place, and every macro's place, from one DEF
proc read_footprint {file} {
  set def [read_file $file]
  regexp {\nDIEAREA ([^;]*);} $def -> die
  set pins [dict create]
  set section [string range $def [string first "\nPINS " $def] [string first "\nEND PINS" $def]]
  set name ""
  foreach line [split $section \n] {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      dict set pins $name ""
    }
    if {$name ne "" && [regexp {^\s*\+\s+(LAYER|PLACED|FIXED)\s} $line]} {
      dict append pins $name "[string trim $line] "
    }
  }
  set macros [dict create]
  set section [string range $def [string first "\nCOMPONENTS " $def] [string first "\nEND COMPONENTS" $def]]
  foreach {- name master place} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+(\([^)]*\)\s+\S+)} $section] {
    dict set macros $name "$master $place"
  }
  return [list [string trim $die] $pins $macros]
}

proc write_list {footprint file} {
  lassign $footprint die pins macros
  set channel [open $file w]
  puts $channel "# Footprint of a released layout: die, every pin's shapes and place, every macro's place."
  puts $channel "# Written by scripts/check_footprint.tcl -write from the release's final DEF; do not edit."
  puts $channel [list die $die]
  dict for {name shapes} $pins {
    puts $channel [list pin $name $shapes]
  }
  dict for {name place} $macros {
    puts $channel [list macro $name $place]
  }
  close $channel
}

proc read_list {file} {
  set die ""
  set pins [dict create]
  set macros [dict create]
  foreach line [split [read_file $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      die {set die [lindex $line 1]}
      pin {dict set pins [lindex $line 1] [lindex $line 2]}
      macro {dict set macros [lindex $line 1] [lindex $line 2]}
      default {error "$file: unread line: $line"}
    }
  }
  if {$die eq "" || [dict size $pins] == 0 || [dict size $macros] == 0} {
    error "$file: no die, pins or macros"
  }
  return [list $die $pins $macros]
}

set judge_macros 0
switch -- [lindex $argv 0] {
  -write {
    lassign $argv - list_file release_file
    write_list [read_footprint $release_file] $list_file
    exit 0
  }
  -release {
    lassign $argv - list_file grade_file
    lassign [read_list $list_file] block_die block_pins block_macros
    set judge_macros 1
  }
  default {
    lassign $argv block_file grade_file
    lassign [read_footprint $block_file] block_die block_pins block_macros
  }
}
lassign [read_footprint $grade_file] grade_die grade_pins grade_macros

check [expr {$block_die eq $grade_die}] "die area ($grade_die) equal to the block's ($block_die)"

set missing 0
set moved 0
set first ""
dict for {name shapes} $block_pins {
  if {![dict exists $grade_pins $name]} {
    incr missing
  } elseif {[dict get $grade_pins $name] ne $shapes} {
    incr moved
    if {$first eq ""} {
      set first "$name: [dict get $grade_pins $name]"
    }
  }
}
set extra [expr {[dict size $grade_pins] - ([dict size $block_pins] - $missing)}]
check [expr {$missing == 0 && $extra == 0}] \
  "[dict size $grade_pins] pins, $missing of the block's missing, $extra not in the block"
check [expr {$moved == 0 && [dict size $block_pins] > 0}] \
  "$moved of [dict size $block_pins] pins changed in layer, shape or place[expr {$first eq "" ? "" : ", first $first"}]"

# A grade's macros may move for a reason that a path report gives, so there their places
# are listed, not judged
set kept 0
dict for {name place} $block_macros {
  if {[dict exists $grade_macros $name] && [dict get $grade_macros $name] eq $place} {
    incr kept
  } else {
    puts "note  macro $name moved: [expr {[dict exists $grade_macros $name] ? [dict get $grade_macros $name] : {missing}}] (block: $place)"
  }
}
if {$judge_macros} {
  check [expr {$kept == [dict size $block_macros] && [dict size $grade_macros] == $kept}] \
    "$kept of [dict size $block_macros] macros at the release's place, [dict size $grade_macros] in the layout"
} else {
  puts "note  $kept of [dict size $block_macros] macros at the block's place"
}

puts "$failures failed"
exit [expr {$failures > 0}]
