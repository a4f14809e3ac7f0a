set block [ord::get_db_block]

# trunk: the nets from the clock ports to the first level of the tree
foreach port {clk clk_ctrl} {
  set net [[$block findBTerm $port] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(AMU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
