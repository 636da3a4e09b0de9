# Outline from the netlist's area at the starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flops are counted at their scan twins' size, because the swap follows the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_} [$master getName] -> edge drive]} {
    set master [$db findMaster SDF${edge}${drive}_ASAP7_75t_L]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core sides are multiples of 2.16 um, which holds both the 0.27 um rows and the 0.048 um M4 tracks
set grid 2.16
set utilization $::env(LRE_UTILIZATION)
set aspect $::env(LRE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {$grid * round(sqrt($core_area / $aspect) / $grid)}]
set height [expr {$grid * round($aspect * $width / $grid)}]

# A grade of the block takes the core that was frozen for it
if {[info exists ::env(LRE_CORE_SIZE)]} {
  lassign $::env(LRE_CORE_SIZE) width height
}

# The floorplan's timing repair runs before the flow reads its list of cells left out.
# On the updated kit the list holds the banned cells, so it is read here.
if {[info exists ::env(LRE_GRADE)] || [info exists ::env(LRE_UPDATED_KIT)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set margin $grid

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%% full), die %.2f x %.2f um" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
