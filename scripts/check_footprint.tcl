# Outline, pins and macros of a grade's layout against the block whose slot it takes
# tclsh check_footprint.tcl BLOCK.def GRADE.def

lassign $argv block_file grade_file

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

lassign [read_footprint $block_file] block_die block_pins block_macros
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

# Macros may move for a reason that a path report gives, so their places are listed, not judged
set kept 0
dict for {name place} $block_macros {
  if {[dict exists $grade_macros $name] && [dict get $grade_macros $name] eq $place} {
    incr kept
  } else {
    puts "note  macro $name moved: [expr {[dict exists $grade_macros $name] ? [dict get $grade_macros $name] : {missing}}] (block: $place)"
  }
}
puts "note  $kept of [dict size $block_macros] macros at the block's place"

puts "$failures failed"
exit [expr {$failures > 0}]
