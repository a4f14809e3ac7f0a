# master, origin and orientation of every cell
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

# Unchanged cells are locked around detailed placement, so that only new and resized cells move.
proc legalize_changed {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

# counts of added, resized and moved cells, and the signal nets on their pins
proc changed_cells {block start_cells} {
  set nets [dict create]
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start_cells $name]} {
      incr added
    } else {
      lassign [dict get $start_cells $name] master start_x start_y orient
      set same_master [expr {[[$inst getMaster] getName] eq $master}]
      set same_place [expr {$x == $start_x && $y == $start_y && [$inst getOrient] eq $orient}]
      if {$same_master && $same_place} {
        continue
      }
      if {!$same_master} {
        incr resized
      }
      if {!$same_place} {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $added $resized $moved $nets]
}

proc remove_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
