# trunk rule: double width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}

# The tree is built to 50 ps of clock slew, since its wires come out longer in global routing than
# in the placement estimate: built to the 60 ps limit, it reached 63 ps there. The constraints, read
# again after the tree, restore the limit for repair.
set_max_transition -clock_path 50 [all_clocks]
