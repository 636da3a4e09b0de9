# Scan chains as a netlist connects them, compared with the list written at stitching
# LRE_NETLIST, LRE_LEFS, LRE_CHAINS (stitched list), LRE_OUT (traced list)

source [file join [file dirname [info script]] check_common.tcl]

foreach lef $::env(LRE_LEFS) {
  read_lef $lef
}
read_verilog $::env(LRE_NETLIST)
link_design lre
set block [ord::get_db_block]

# Cells with one signal input and one signal output pass a chain link (buffers, delay
# cells, inverters); every other cell ends the walk.
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc repeater_output {inst} {
  set master [$inst getMaster]
  set inputs [signal_pins $master INPUT]
  set outputs [signal_pins $master OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Scan inputs and scan output ports that a net reaches through repeaters, each with
# the number of repeaters on the way
proc link_ends {net} {
  set ends {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lassign $current current depth
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend ends [list port [$bterm getName] $depth]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend ends [list flop $inst $depth]
        }
        continue
      }
      set output [repeater_output $inst]
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $ends
}

# Clock port of a flop, back through repeaters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[repeater_output $cell] ne ""} {
      set net [[$cell findITerm [signal_pins [$cell getMaster] INPUT]] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc plain_name {name} {
  return [string map {"\\" ""} $name]
}

# Walk each chain from its scan input port
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set traced {}
set seen [dict create]
set repeaters 0
set padded_links 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set position 0
  set complete 0
  while {$net ne "NULL"} {
    set ends [link_ends $net]
    if {[llength $ends] != 1} {
      puts "FAIL  chain $chain position $position: the link reaches [llength $ends] scan inputs or ports"
      incr failures
      break
    }
    lassign [lindex $ends 0] kind target depth
    incr repeaters $depth
    if {$depth > 0} {
      incr padded_links
    }
    if {$kind eq "port"} {
      check [expr {$target eq "scan_out\[$chain\]"}] "chain $chain ends on $target after $position flops"
      set complete 1
      break
    }
    set name [plain_name [$target getName]]
    if {[dict exists $seen $name]} {
      puts "FAIL  chain $chain position $position: $name is already in chain [dict get $seen $name]"
      incr failures
      break
    }
    dict set seen $name $chain
    lappend traced [list $chain $position [clock_port $target] $name]
    incr position
    set net [[$target findITerm QN] getNet]
  }
  if {!$complete} {
    puts "FAIL  chain $chain is not traced to its output"
    incr failures
  }
  incr chain
}
check [expr {$chain == 17}] "$chain scan inputs"
puts "links with repeaters: $padded_links, $repeaters repeaters on them"
check [expr {[dict size $seen] == $scan_flops}] "[dict size $seen] of $scan_flops scan flops in chains"

set channel [open $::env(LRE_OUT) w]
puts $channel "# chain\tposition\tclock\tinstance"
puts $channel "# traced from scan_in to scan_out in [file tail $::env(LRE_NETLIST)] by scripts/trace_chains.tcl"
foreach entry $traced {
  puts $channel [join $entry "\t"]
}
close $channel

# The traced chains must be the stitched ones, link for link
set stitched [dict create]
foreach line [split [read_file $::env(LRE_CHAINS)] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] line_chain line_position clock name
  dict set stitched [list $line_chain $line_position $clock [plain_name $name]] 1
}
set differences 0
foreach entry $traced {
  if {![dict exists $stitched $entry]} {
    if {$differences < 5} {
      puts "FAIL  traced, not stitched: $entry"
    }
    incr differences
  }
}
check [expr {$differences == 0 && [llength $traced] == [dict size $stitched]}] \
  "[llength $traced] traced and [dict size $stitched] stitched positions, $differences differ"

if {$failures > 0} {
  puts "chains: FAIL, $failures failures"
  exit 1
}
puts "chains: PASS, $chain chains and $scan_flops flops as stitched"
