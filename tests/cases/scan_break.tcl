# Copy of a scan netlist in which one flop drops out of its chain
# tclsh scan_break.tcl NETLIST CHAINS OUT [CHAIN] [POSITION]

lassign $argv netlist_path chains_path out_path chain position
if {$chain eq ""} {
  set chain 5
}
if {$position eq ""} {
  set position 200
}

# The flop at POSITION takes the scan input of the flop before it
set names {}
set file [open $chains_path]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] line_chain line_position clock name
  if {$line_chain == $chain && ($line_position == $position || $line_position == $position - 1)} {
    dict set names $line_position [string map {"\\" ""} $name]
  }
}
close $file
if {[dict size $names] != 2} {
  puts stderr "chain $chain has no positions [expr {$position - 1}] and $position"
  exit 1
}

set file [open $netlist_path]
set text [read $file]
close $file

# Instance text from its name to the closing parenthesis
proc instance_range {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    puts stderr "instance $name not found"
    exit 1
  }
  return [list $start [string first ";" $text $start]]
}

proc scan_input {text range} {
  lassign $range start end
  if {![regexp -start $start -indices {\.SI\(([^)]*)\)} $text -> net] || [lindex $net 0] > $end} {
    puts stderr "no SI pin at $start"
    exit 1
  }
  return $net
}

set previous_net [scan_input $text [instance_range $text [dict get $names [expr {$position - 1}]]]]
set target_net [scan_input $text [instance_range $text [dict get $names $position]]]
set bypass [string range $text {*}$previous_net]
set text [string replace $text {*}$target_net $bypass]

set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "chain $chain: position $position now takes SI from $bypass"
