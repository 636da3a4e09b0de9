# Hold delay after the fork
# Each header register drives its SRAM data bit and the next scan flop on short
# paths, and the SEC-DED encode tree on some of the longest. Hold repair pads the
# register's own net, which delays the tree as well, so the short loads get a
# buffer of their own here and the register's nets, through the buffers and
# inverters that repair has put on them, are kept from later repair. Hold delay
# for the short loads then goes behind their buffer, after the fork.

# The register's output net and the nets behind buffers and inverters on it
proc is_repeater {cell} {
  return [regexp {^(BUF|INV)} [get_property $cell ref_name]]
}

proc stem_nets {net} {
  set nets [list $net]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[is_repeater $cell]} {
      lappend nets {*}[stem_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    }
  }
  return $nets
}

set forks 0
set kept 0
foreach flop [get_cells u_ingress.header*] {
  if {![regexp {^u_ingress\.header\[[0-9]+\]} [get_full_name $flop]]} {
    continue
  }
  set output [get_pins -of_objects $flop -filter "direction==output"]
  foreach net [stem_nets [get_nets -of_objects $output]] {
    set short {}
    set other 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match fakeram* $master] || [get_property $cell is_sequential]} {
        lappend short $load
      } else {
        incr other
        if {[is_repeater $cell]} {
          set_dont_touch $cell
        }
      }
    }
    if {$short ne {} && $other > 0} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $short \
        -buffer_name fork_buffer_$forks -net_name fork_net_$forks]
      set_dont_touch $buffer
      incr forks
    }
    set_dont_touch $net
    incr kept
  }
}
puts "Hold after the fork: $forks short branches split off $kept header register nets"
