# Placement and routing of the cells that a repair on a routed database changed.
# START_MASTER and START_PLACE map each cell's name to its master and place before the repair.

# Cells that the repair left as they were stay in place while the others are legalized
proc place_changed_cells {block start_master} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every signal net on a new, resized or moved cell are taken out, to be routed
# again. Returns the number of such cells and the nets' names.
proc unroute_changed_nets {block start_master start_place} {
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
        && [dict get $start_place $name] eq [$inst getLocation]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed [dict keys $nets]]
}
