# Clock tree preparation

# Clock wires are estimated on M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before
# their flops, so their clock pins come off now and join the register tree afterwards
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Clock pins of [llength $::sram_clock_pins] SRAMs taken off the tree"
