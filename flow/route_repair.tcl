# Setup repair on the global routes buffers without the slew margin and leaves some nets over 90 ps,
# which the B0 revision asks for. They are repaired to the margin once more.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
