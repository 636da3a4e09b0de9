# Scan twins, then pins

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every flop for its LVT scan twin of the same drive
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name] || [regexp {^DFFASR} $master_name]} {
    utl::error FLW 901 "$master_name at [$inst getName] has no scan twin"
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_} $master_name -> edge drive]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_L]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "Scan swap: $swapped flops"

# Exceptions on the old flops went with them, so the constraints are read again for the twins
source $::env(LRE_SDC)

source $::env(LRE_FLOW_DIR)/pins.tcl
