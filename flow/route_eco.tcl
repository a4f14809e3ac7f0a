# Detailed routing can lengthen a net well beyond its global route (a write-bus net detoured to 148 ps
# against 120), so the routed layout is extracted and its transition misses are mended as a small ECO.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
read_spef $eco_spef
report_check_types -max_slew -violators

source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set start_cells [cell_snapshot $block]

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# unchanged cells stay where they are
legalize_changed $block $start_cells

# nets of every added, resized or moved cell are routed again
lassign [changed_cells $block $start_cells] added resized moved touched_nets
puts "route eco: $added cells added, $resized resized, $moved moved, [dict size $touched_nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
if {[dict size $touched_nets] > 0} {
  remove_wires $touched_nets
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
file delete $eco_spef
