# holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on any miss
source [file join [file dirname [info script]] check_common.tcl]
read_layout $::env(CHECK_DEF)

# flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# outline: 1.6 to 1, within 1%
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect / 1.6 - 1) <= 0.01}] [format "die %.2f x %.2f um, aspect %.3f (1.6 within 1%%)" \
  $die_width $die_height $aspect]

# utilization: the outline is sized at 48% from the synthesized cells with scan, taps and macros,
# and placement's repairs may add up to 8 points; fill and decap cells are not counted
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
judge [expr {$utilization >= 47.0 && $utilization <= 56.0}] \
  [format "placed utilization %.1f%% (47 to 56: 48 at the floorplan, repairs after it)" $utilization]

# macros: R0 or MY only
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
judge [expr {[llength $turned] == 0}] "[llength $macros] macros in R0 or MY; turned: [join $turned {, }]"

# banks: each queue's pair faces across a 10 to 14 um channel, against the north or south core edge
# with less than a row between them
set pairs [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {\[(\d+)\]\.u_bank_pair|u_bank_pair\[(\d+)\]} $name -> outer inner]} {
    dict lappend pairs [expr {$outer ne "" ? $outer : $inner}] $inst
  } else {
    judge 0 "bank $name outside a bank pair"
  }
}
set rows [dict create north 0 south 0]
dict for {queue banks} $pairs {
  if {[llength $banks] != 2} {
    judge 0 "queue $queue has [llength $banks] banks"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] left right
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set channel [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
  set facing [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}]
  set level [expr {[$left_box yMin] == [$right_box yMin]}]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  if {[$left_box yMax] <= [$core yMax] && [$core yMax] - [$left_box yMax] < $row_height} {
    set row north
  } elseif {[$left_box yMin] >= [$core yMin] && [$left_box yMin] - [$core yMin] < $row_height} {
    set row south
  } else {
    set row none
  }
  if {$row ne "none"} {
    dict incr rows $row
  }
  judge [expr {$facing && $level && $channel >= 10.0 && $channel <= 14.0 && $row ne "none"}] \
    [format "queue %s: banks MY and R0 across a %.2f um channel on the %s edge" $queue $channel $row]
}
judge [expr {abs([dict get $rows north] - [dict get $rows south]) <= 1}] \
  "bank pairs by row: [dict get $rows north] north, [dict get $rows south] south"

# keep-outs: no row within the halo of a macro, and a soft blockage over every channel
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruding 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruding
    }
  }
}
judge [expr {$intruding == 0}] "no rows inside the macro keep-outs ($intruding found)"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
judge [expr {$soft >= [dict size $pairs]}] "$soft soft blockages for [dict size $pairs] bank channels"

# pins by side and layer; west and east pins between the bank rows, clocks at the middle of the south edge
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set band_low [expr {[$core yMin] + [[$inst getMaster] getHeight]}]
    set band_high [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  }
}
set sides {
  ing_* west
  dsp_* east
  crd_* east
  axil_* north
  scan_* north
  clk south
  clk_ctrl south
  rst_* south
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      set ok [expr {$side eq $expected && $layer in [dict get $layers $side]}]
      if {$ok && $side in {west east}} {
        set ok [expr {[$box yMin] >= $band_low && [$box yMax] <= $band_high}]
      }
      if {$ok && $side eq "south"} {
        set ok [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) <= 0.1 * [$die dx]}]
      }
      if {!$ok} {
        lappend misplaced "$name ($side $layer, wanted $expected)"
      }
    }
  }
}
judge [expr {$pins > 0 && [llength $misplaced] == 0}] \
  "$pins pins on their sides and layers; misplaced: [join [lrange $misplaced 0 9] {, }]"

# routing layers: the flow's settings and any signal wiring in the DEF stop at M7
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"
foreach name {IO_PLACER_H IO_PLACER_V} {
  set above [lmap layer [dict get $settings $name] {expr {$layer in {M8 M9} ? $layer : [continue]}}]
  judge [expr {[llength $above] == 0}] "$name [dict get $settings $name]"
}
set def [open $::env(CHECK_DEF)]
set in_nets 0
set high_wires 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line]} {
    incr high_wires
  }
}
close $def
judge [expr {$high_wires == 0}] "no signal wiring above M7 ($high_wires lines)"

# scan chains: scan_in[i] through SI and QN to scan_out[i], each flop once, one clock a chain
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
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan inputs and output ports behind a net, through the buffers and inverters that repair added
proc scan_successors {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
      continue
    }
    set signals [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] || [$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $signals] == 2 && [$inst findITerm CLK] eq "NULL"} {
      foreach pin $signals {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lassign [scan_successors [$pin getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained [dict create]
set chains 0
for {set i 0} {$i < 16} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set clocks {}
  set length 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open"
      break
    }
    lassign [scan_successors $net] next ports
    if {"scan_out\[$i\]" in $ports} {
      break
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs after [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      set problem "[$flop getName] twice"
      break
    }
    if {[string match "*_sync.*" [string map {\\ {}} [$flop getName]]]} {
      set problem "synchronizer [$flop getName] on the chain"
      break
    }
    dict set chained [$flop getName] $i
    set clock [clock_source [[$flop findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set ok [expr {$problem eq "" && $length > 0 && [llength $clocks] == 1}]
  judge $ok "scan chain $i: $length flops on [join $clocks { and }] $problem"
  incr chains $ok
}
judge [expr {$chains == 16 && [dict size $chained] == $scan_flops}] \
  "$chains of 16 chains hold [dict size $chained] of $scan_flops scan flops"

finish "floorplan check"
