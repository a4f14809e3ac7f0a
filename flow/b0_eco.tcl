source $::env(SCRIPTS_DIR)/load.tcl

# A0's routed layout with the B0 constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_START_ODB)
set block [ord::get_db_block]

set ::env(REVISION) B0
set ::clock_tree_built 1
source $::env(AMU_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# sign-off's own extraction of A0, one file a corner
read_spef -corner slow $::env(B0_SPEF_SLOW)
read_spef -corner fast $::env(B0_SPEF_FAST)

proc report_b0 {title} {
  puts "b0: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}
report_b0 "A0 layout"

# start state of every cell, to find what the repairs touch
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# transition first, since its buffers change the hold paths
repair_design -slew_margin $::env(B0_SLEW_MARGIN) -verbose

# hold at both corners, only where it misses the margin
source $::env(HOLD_REPAIR_TCL)
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
report_b0 "after repair, estimated on the new nets"

# legalize the new and resized cells only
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

# nets of every added, resized or moved cell lose their wires and are routed again
set touched_nets [dict create]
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
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "b0: $added cells added, $resized resized, $moved moved, [dict size $touched_nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set drc_report $::env(REPORTS_DIR)/b0_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  error "b0: the router left violations, listed in $drc_report"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
