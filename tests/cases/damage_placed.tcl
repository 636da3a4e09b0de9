# Bad input for the placed-design gate: one macro pushed onto its neighbour
# and off the grid, and one cell's supply pin cut. Environment: LRE_DB, LRE_BAD_DB.
read_db $::env(LRE_DB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
set target [[lindex $macros 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1}] [$target yMin]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    break
  }
}

write_db $::env(LRE_BAD_DB)
