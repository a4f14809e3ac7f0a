set block [ord::get_db_block]

# The tree builder may leave a root buffer 70 um from its pin, and the port's driver then gives it
# over 60 ps of slew. Each root buffer is put beside its pin in the first row.
set core_bottom [[$block getCoreArea] yMin]
foreach port {clk clk_ctrl} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
      set width [[$root getMaster] getWidth]
      $root setLocation [expr {$pin_x - $width / 2}] $core_bottom
      $root setPlacementStatus PLACED
    }
  }
}

# trunk: from each clock port through the single buffers above the tree to its first branching net
set trunk_nets {}
foreach port {clk clk_ctrl} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    lappend trunk_nets [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set net NULL
    if {[llength $loads] == 1 && [[lindex $loads 0] findITerm CLK] eq "NULL"} {
      foreach iterm [[lindex $loads 0] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: $trunk_nets"

# the trunk's layers take the router's own command
source $::env(CLOCK_TRUNK_TCL)

# the port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(AMU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
