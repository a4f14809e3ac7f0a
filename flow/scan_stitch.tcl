# stitch the scan chains by location, each chain within one clock
set block [ord::get_db_block]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc drop_if_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_if_unloaded $input
    }
  }
}

# scan flops by the clock port that reaches them
set domains [dict create]
foreach inst [$block getInsts] {
  set scan_in_pin [$inst findITerm SI]
  if {$scan_in_pin eq "NULL" || [$scan_in_pin getNet] ne "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# chains shared out in proportion to each clock's flops, at least one each
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chain_count [dict create]
set assigned 0
dict for {clock flops} $domains {
  set count [expr {max(1, round($::env(SCAN_CHAINS) * double([llength $flops]) / $total))}]
  dict set chain_count $clock $count
  incr assigned $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
  [dict map {clock flops} $domains {llength $flops}]] 0]
dict incr chain_count $largest [expr {$::env(SCAN_CHAINS) - $assigned}]

# each clock's flops cut into strips west to east; a chain runs down the west half of its strip
# and back up the east half, so that both of its ends lie near the scan pins on the north edge
set chains {}
dict for {clock flops} $domains {
  set flops [lsort -integer -index 1 $flops]
  set count [dict get $chain_count $clock]
  set size [expr {double([llength $flops]) / $count}]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $flops [expr {round($c * $size)}] [expr {round(($c + 1) * $size) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    lappend chains [list [lindex $strip 0 1] $clock [lmap flop [concat $down $up] {lindex $flop 0}]]
  }
}
set chains [lsort -integer -index 0 $chains]

set index 0
foreach chain $chains {
  lassign $chain x clock flops
  set scan_in_port [$block findBTerm "scan_in\[$index\]"]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in_port connect $previous
  }

  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the last flop takes over the scan output from its tie
  set tied [$scan_out_port getNet]
  $scan_out_port disconnect
  $scan_out_port connect $previous
  if {$tied ne "NULL"} {
    drop_if_unloaded $tied
  }

  puts "scan chain $index: [llength $flops] flops on $clock"
  incr index
}
