set block [ord::get_db_block]

# The tree builder may leave a root buffer 70 um from its pin, and the port's driver then gives it
# over 60 ps of slew. Each root buffer is put beside its pin in the first row.
set core_bottom [[$block getCoreArea] yMin]
set roots {}
foreach port {clk clk_ctrl} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
      set width [[$root getMaster] getWidth]
      $root setLocation [expr {$pin_x - $width / 2}] $core_bottom
      $root setPlacementStatus PLACED
      lappend roots $root
    }
  }
}
detailed_placement

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# trunk repeaters
# The tree is built with its root where the builder left it, so the move above stretches the root net
# across the bank row to the middle band (104 um of M7 from a BUFx12f, 60.5 ps at its load with
# sign-off's extraction). A root net longer than 80 um is cut into equal parts by buffers of the
# root's cell, which dont_touch keeps from later repair.
set dbu [expr {double([$block getDefUnits])}]
set trunk_reach [expr {80.0 * $dbu}]
foreach root $roots {
  set net [output_net $root]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [center $root] root_x root_y
  lassign [center [lindex $loads 0]] load_x load_y
  set length [expr {abs($load_x - $root_x) + abs($load_y - $root_y)}]
  set parts [expr {int(ceil($length / $trunk_reach))}]

  # from the load back to the root, each new buffer taking the root's output net
  for {set part [expr {$parts - 1}]} {$part >= 1} {incr part -1} {
    set x [expr {($root_x + ($load_x - $root_x) * $part / $parts) / $dbu}]
    set y [expr {($root_y + ($load_y - $root_y) * $part / $parts) / $dbu}]
    set name [[output_net $root] getName]
    set repeater [insert_buffer -buffer_cell [[$root getMaster] getName] -net $name -location [list $x $y] \
      -buffer_name [$root getName]_trunk_$part -net_name [$root getName]_trunk_net_$part]
    set_dont_touch $repeater
    puts [format "clock trunk: %s at (%.1f, %.1f) on %s, %.1f um" \
      [get_full_name $repeater] $x $y $name [expr {$length / $dbu}]]
  }
}

# branch repeaters
# The builder can also leave a tree buffer far from one of its loads (86 um from clkbuf_5_40__f_clk to
# clkbuf_leaf_93_clk on route-12, 61.2 ps at that input with sign-off's extraction). A tree buffer more
# than 80 um from it drives that load through a repeater of the load's cell halfway, kept by dont_touch.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [center $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf_* [$load getName]]} {
      continue
    }
    lassign [center $load] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$length <= $trunk_reach} {
      continue
    }
    set x [expr {($driver_x + $load_x) / 2 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2 / $dbu}]
    set repeater [insert_buffer -buffer_cell [[$load getMaster] getName] \
      -load_pins [list [$load getName]/[[$iterm getMTerm] getName]] -location [list $x $y] \
      -buffer_name [$load getName]_branch -net_name [$load getName]_branch_net]
    set_dont_touch $repeater
    puts [format "clock branch: %s at (%.1f, %.1f) before %s, %.1f um" \
      [get_full_name $repeater] $x $y [$load getName] [expr {$length / $dbu}]]
  }
}
detailed_placement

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

# useful skew for port captures
# The port budgets count from the clock arrival at a reference register near the mean, so a register
# that captures an input port early in the tree loses the difference (ing_tdata to the ingress ready
# register missed by 28 ps at SS). A register whose setup from a port misses the margin, while its own
# outputs have time to spare, gets clock buffers (about 34 ps each at SS) in front of its clock pin,
# as many as keep it within 40 ps of the reference, since sign-off allows a port register 50 ps.
proc pin_clock_arrival {pin} {
  set path [lindex [find_timing_paths -from $pin -path_delay max] 0]
  return [get_property [lindex [get_property $path points] 0] arrival]
}
set skew_cell BUFx4_ASAP7_75t_L
set skew_step 34.0
set reference [pin_clock_arrival [lindex $core_arrival end]]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 10] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} {
    continue
  }
  set capture [[get_property $path endpoint] instance]
  set clock_pin [get_pins [get_full_name $capture]/CLK]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set need [expr {10.0 - [get_property $path slack]}]
  set spare [expr {[get_property [lindex [find_timing_paths -from $clock_pin -path_delay max] 0] slack] - 50.0}]
  set room [expr {$reference + 40.0 - [pin_clock_arrival $clock_pin]}]
  set count [expr {min(int(ceil($need / $skew_step)), int(floor(min($spare, $room) / $skew_step)))}]
  if {$count < 1} {
    puts [format "useful skew: %s left, %.1f ps needed, %.1f ps spare, %.1f ps room" \
      [get_full_name $capture] $need $spare $room]
    continue
  }
  set db_inst [$block findInst [get_full_name $capture]]
  lassign [center $db_inst] x y
  for {set step 1} {$step <= $count} {incr step} {
    set buffer [insert_buffer -buffer_cell $skew_cell -load_pins [get_full_name $clock_pin] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkskew_[$db_inst getId]_$step -net_name clkskew_net_[$db_inst getId]_$step]
    set_dont_touch $buffer
  }
  puts [format "useful skew: %s, %d buffers for %.1f ps, %.1f ps room" [get_full_name $capture] $count $need $room]
}
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
