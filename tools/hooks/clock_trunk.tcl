# trunk nets found by flow/cts_repair.tcl, held to M6 and M7
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
