# Outline, starting utilization, SLVT share and banned cells of a layout
# tclsh check_targets.tcl FLOORPLAN.def FINAL.def CONFIG.mk

lassign $argv floorplan_file final_file config_file
set platform $::env(FLOW_HOME)/platforms/asap7

source [file join [file dirname [info script]] check_common.tcl]

set settings [read_settings $config_file]

set sizes [dict create]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
  set macro ""
  foreach line [split [read_file $lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {[regexp {^\s*SITE\s} $line]} {
      set macro ""
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
}

# Masters of a DEF's components, and its core area from the rows
proc read_layout {file} {
  set def [read_file $file]
  regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach {- x y count step} [regexp -all -inline {ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $def] {
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $count * $step)}]
    set y1 [expr {max($y1, $y + 270 * $dbu / 1000)}]
  }
  set section [string range $def [string first "\nCOMPONENTS" $def] [string first "END COMPONENTS" $def]]
  set masters [lmap {- master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $section] {set master}]
  return [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $masters]
}

# Fill, decap and tap cells are physical only and count nowhere
proc is_logic {master} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} $master]}]
}

# Outline and starting utilization
lassign [read_layout $floorplan_file] width height masters
set aspect [dict get $settings LRE_ASPECT]
check [expr {abs($height / $width / $aspect - 1.0) <= 0.01}] \
  [format "core %.2f x %.2f um, height %.3f times the width (%s)" $width $height [expr {$height / $width}] $aspect]

set area 0.0
foreach master $masters {
  if {[is_logic $master]} {
    lassign [dict get $sizes $master] cell_width cell_height
    set area [expr {$area + $cell_width * $cell_height}]
  }
}
set utilization [expr {100.0 * $area / ($width * $height)}]
set planned [expr {100.0 * [dict get $settings LRE_UTILIZATION]}]
check [expr {abs($utilization - $planned) <= 1.0}] \
  [format "starting utilization %.1f %% (%.0f, within 1)" $utilization $planned]

# SLVT share and the cells that the kit update bans, over the standard cells of the final layout
lassign [read_layout $final_file] - - masters
set cells 0
set slvt 0
set banned 0
foreach master $masters {
  if {![is_logic $master] || [string match fakeram* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
    if {[regexp {^(SDFHx1_|SDFLx1_|XOR2|XNOR2)} $master]} {
      incr banned
    }
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set banned_share [expr {$cells ? 100.0 * $banned / $cells : 0.0}]
check [expr {$slvt_share <= 32.0}] [format "SLVT %d of %d cells, %.1f %% (at most 32)" $slvt $cells $slvt_share]
# The frozen block may hold a few banned cells for its ECO to replace. The levels
# built on the updated kit hold none.
if {[dict exists $settings LRE_GRADE] || [dict exists $settings LRE_UPDATED_KIT]} {
  check [expr {$banned == 0}] [format "banned by the kit update %d cells (none on the updated kit)" $banned]
} else {
  check [expr {$banned_share < 10.0}] [format "banned by the kit update %d cells, %.1f %% (under 10)" $banned $banned_share]
}

puts "$failures failed"
exit [expr {$failures > 0}]
