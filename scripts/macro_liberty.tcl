# SRAM Liberty without power groups, for sign-off's IR drop
#
#   tclsh scripts/macro_liberty.tcl make KIT.lib COPY.lib    writes the copy, then checks it
#   tclsh scripts/macro_liberty.tcl check KIT.lib COPY.lib   checks a copy
#
# The kit's fakeram views carry a placeholder clock energy, and sign-off adds
# the specification's macro power on top of whatever the view gives. The copy
# drops every internal and leakage power group, the power templates and the
# cell leakage, and must otherwise equal the kit's view statement by statement.

set power_groups {internal_power leakage_power power_lut_template}
set power_attributes {cell_leakage_power}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Statements of a Liberty file as a sorted list of "path name value" lines.
# Repeated groups (timing, internal_power) are numbered in order of appearance.
proc statements {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set group {([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?}
  set simple {([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;}
  set path {}
  set seen {}
  set lines {}
  set at 0
  set length [string length $text]
  while {$at < $length} {
    set rest [string range $text $at [expr {$at + 4000}]]
    if {[regexp {\A\s+} $rest space]} {
      incr at [string length $space]
      continue
    }
    if {[regexp "\\A$simple" $rest match name value]} {
      lappend lines "[join $path /] $name [string trim $value]"
    } elseif {[regexp "\\A$group" $rest match name arguments opening]} {
      set arguments [string trim [regsub -all {[\s,"\\]+} $arguments " "]]
      if {$opening eq "\{"} {
        set key "[join $path /]|${name}($arguments)"
        dict incr seen $key
        lappend path "${name}($arguments)#[dict get $seen $key]"
      } else {
        lappend lines "[join $path /] ${name} ($arguments)"
      }
    } elseif {[string index $rest 0] eq "\}"} {
      set match "\}"
      set path [lrange $path 0 end-1]
    } else {
      error "cannot read the Liberty text at: [string range $rest 0 60]"
    }
    incr at [string length $match]
  }
  return [lsort $lines]
}

proc is_power {line} {
  global power_groups power_attributes
  lassign $line path name
  foreach part [split $path /] {
    if {[regsub {\(.*} $part ""] in $power_groups} { return 1 }
  }
  return [expr {$name in $power_attributes}]
}

proc check {kit copy} {
  set wanted [lmap line [statements [read_file $kit]] {
    if {[is_power $line]} continue
    set line
  }]
  set found [statements [read_file $copy]]
  set failures 0
  foreach line $found {
    if {[is_power $line]} {
      puts "power left in $copy: $line"
      incr failures
    }
  }
  foreach line $wanted {
    if {$line ni $found} {
      puts "missing or changed in $copy: $line"
      incr failures
    }
  }
  foreach line $found {
    if {$line ni $wanted && ![is_power $line]} {
      puts "not in $kit: $line"
      incr failures
    }
  }
  if {$failures} {
    puts "FAIL $copy differs from $kit in $failures statements"
    exit 1
  }
  puts "PASS $copy equals $kit but for power ([llength $wanted] statements)"
}

# Remove each power group through its closing brace, and the leakage lines
proc strip {text} {
  global power_groups power_attributes
  set pattern "\\n\[ \\t\]*([join $power_groups |])\\s*\\(\[^)\]*\\)\\s*\\x7b"
  while {[regexp -indices $pattern $text whole]} {
    set depth 0
    set at [lindex $whole 1]
    while {1} {
      set character [string index $text $at]
      if {$character eq "\{"} { incr depth }
      if {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
      incr at
    }
    if {[string index $text $at+1] eq "\n"} { incr at }
    set text [string replace $text [lindex $whole 0]+1 $at ""]
  }
  regsub -all -line "^\[ \\t\]*([join $power_attributes |])\\s*:.*;\[ \\t\]*\\n" $text "" text
  return $text
}

lassign $argv action kit copy
if {$action eq "make" && [llength $argv] == 3} {
  set channel [open $copy w]
  puts -nonewline $channel [strip [read_file $kit]]
  close $channel
  check $kit $copy
} elseif {$action eq "check" && [llength $argv] == 3} {
  check $kit $copy
} else {
  puts stderr "usage: tclsh macro_liberty.tcl make|check KIT.lib COPY.lib"
  exit 2
}
