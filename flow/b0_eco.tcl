source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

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
set start_cells [cell_snapshot $block]

remove_fillers
global_route -start_incremental

# transition first, since its buffers change the hold paths
repair_design -slew_margin $::env(B0_SLEW_MARGIN) -verbose

# hold at both corners, only where it misses the margin
source $::env(HOLD_REPAIR_TCL)
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
report_b0 "after repair, estimated on the new nets"

# legalize the new and resized cells only
legalize_changed $block $start_cells

# nets of every added, resized or moved cell lose their wires and are routed again
lassign [changed_cells $block $start_cells] added resized moved touched_nets
puts "b0: $added cells added, $resized resized, $moved moved, [dict size $touched_nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
remove_wires $touched_nets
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
