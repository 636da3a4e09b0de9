# Slack at SS, utilization, SLVT share and the cells that the kit update bans, for one layout database
# LRE_DB names the database, LRE_SDC the constraints and LRE_MODE the mode; LRE_TREE=1 once the clock tree is built

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(LRE_DB)
if {[info exists ::env(LRE_TREE)] && $::env(LRE_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LRE_SDC)
source $::env(LRE_SET_RC)
estimate_parasitics -placement

# Timing
puts [format "wns %.1f ps" [sta::worst_slack -max]]
puts [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts [format "hold %.1f ps" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end

# Area and Vt shares over the standard cells, taps included, fill and decap left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
set banned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    if {[regexp {^(SDFHx1|SDFLx1|XOR2|XNOR2)} $name]} {
      incr banned
    }
  }
}
puts [format "utilization %.1f %%" [expr {100.0 * $used / $core_area}]]
puts [format "cells %d" $cells]
puts [format "slvt %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "banned %d cells, %.1f %%" $banned [expr {100.0 * $banned / $cells}]]
