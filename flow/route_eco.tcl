# Detailed routing can lengthen a net well beyond its global route (a write-bus net detoured to 148 ps
# against 120), so the routed layout is extracted and its transition misses are mended as a small ECO.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
read_spef $eco_spef
report_check_types -max_slew -violators

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# unchanged cells stay where they are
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

# nets of every added, resized or moved cell are routed again
set touched_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master start_x start_y orient
    if {[[$inst getMaster] getName] eq $master && $x == $start_x && $y == $start_y && [$inst getOrient] eq $orient} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "route eco: $changed cells added, resized or moved, [dict size $touched_nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
if {[dict size $touched_nets] > 0} {
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
file delete $eco_spef
