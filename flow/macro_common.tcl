# Core box, procedures and the nine SRAMs, for both macro placement scripts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# One macro by master and instance path
proc find_macro {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "[llength $found] instances of $master_name match $path"
  }
  return [lindex $found 0]
}

# Origins, rounded down, on the 0.054 um site grid in x and the 2.16 um row and M4 track grid in y
proc snap {value origin step} {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %-28s %-2s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# West-to-east wires: the registers of the west units that feed the lanes, found in
# the lanes' fan-in cones, which end at registers
proc in_units {inst units} {
  foreach unit $units {
    if {[string match "${unit}?*" [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]}]
}

proc driver_insts {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

proc west_east_crossings {} {
  set west_units {u_ingress u_group u_walker u_next_header}
  set east_units {u_lane0 u_lane1}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [in_units $inst $east_units]} {
      lappend pending {*}[driver_insts $inst]
    }
  }
  set visited [dict create]
  set crossing 0
  while {$pending ne {}} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $visited $inst]} {
      continue
    }
    dict set visited $inst 1
    if {[is_register $inst]} {
      incr crossing [in_units $inst $west_units]
    } else {
      lappend pending {*}[driver_insts $inst]
    }
  }
  return $crossing
}

# Horizontal tracks per um on each layer named
proc tracks_per_um {layer_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks 0.0
  foreach layer_name $layer_names {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set tracks [expr {$tracks + $dbu / double([lindex [$grid getGridPatternY 0] 2])}]
  }
  return $tracks
}

# The nine SRAMs
set header0 [find_macro fakeram7_64x256 u_ingress?u_header0?u_ram]
set header1 [find_macro fakeram7_64x256 u_ingress?u_header1?u_ram]
set group_table [find_macro fakeram_256x128 u_group?u_table?u_ram]
set branch0 [find_macro fakeram_256x128 u_walker?u_branch0?u_ram]
set branch1 [find_macro fakeram_256x128 u_walker?u_branch1?u_ram]
set lane0_stack0 [find_macro fakeram_256x128 u_lane0?u_stack0?u_ram]
set lane0_stack1 [find_macro fakeram_256x128 u_lane0?u_stack1?u_ram]
set lane1_stack0 [find_macro fakeram_256x128 u_lane1?u_stack0?u_ram]
set lane1_stack1 [find_macro fakeram_256x128 u_lane1?u_stack1?u_ram]

set header_width [expr {double([[$header0 getMaster] getWidth]) / $dbu}]
set header_height [expr {double([[$header0 getMaster] getHeight]) / $dbu}]
set table_width [expr {double([[$group_table getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$group_table getMaster] getHeight]) / $dbu}]
