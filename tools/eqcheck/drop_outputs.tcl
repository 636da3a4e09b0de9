# Copy a flat netlist without the named output ports: tclsh drop_outputs.tcl IN OUT PORT..
# The nets stay as wires, so the cells that drive them are still compared.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+lre\s*\(([^;]*)\)\s*;} $text whole list]} {
  error "$source has no module lre"
}
set header [string range $text {*}$list]
foreach port $ports {
  set names [lmap name [split $header ,] {
    if {[string trim $name] eq $port} continue
    set name
  }]
  if {[llength $names] == [llength [split $header ,]]} {
    error "$source has no port $port"
  }
  set header [join $names ,]
  if {[regsub -all "(\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text "\\1wire\\2" text] == 0} {
    error "$source declares no output $port"
  }
}

regexp -indices {module\s+lre\s*\(([^;]*)\)\s*;} $text whole list
set text [string replace $text {*}$list $header]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
