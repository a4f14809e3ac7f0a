# insertion delay, skew and slew of every clock tree at one corner in one mode; exits 1 on any miss
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set insertion_limit [expr {$corner eq "SS" ? 350.0 : ""}]
set skew_limit 80.0
set slew_limit 60.0

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# libraries of the corner; the macros have a typical view only, which serves every corner
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set library_folder $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  dict for {group date} $library_dates {
    set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date
    read_liberty [lindex [glob $library_folder/$name.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $library_folder/$macro.lib
}

# parasitics
# The word estimate in place of a file estimates the wires from placement, for layouts before routing.
set estimated [expr {$::env(CHECK_SPEF) eq "estimate"}]
if {!$estimated} {
  read_spef $::env(CHECK_SPEF)
}

# constraints of the mode, with propagated clocks
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(CHECK_SDC)

# the targets are the tree's own delays, so the on-chip variation derates are taken off
unset_timing_derate

# wires estimated from placement; clock nets route on M4 and above, so they take M5's resistance
if {$estimated} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc lib_port {pin} {
  return [$pin liberty_port]
}

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

# trace each tree from its port through buffers, inverters and clock gates to the clock pins it ends on
set gate_enables {}
set trees [dict create]
if {[llength [all_clocks]] == 0} {
  fail "the constraints create no clock"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set tree_pins $sources
  set sinks {}
  set frontier $sources
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier driver]
    set net [pin_net $driver]
    if {$net eq "NULL"} {
      fail "$name: [get_full_name $driver] drives no net"
      continue
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      fail "$name: net [get_full_name $net] reaches an output port"
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lappend tree_pins $load
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq ""} {
        fail "$name: [get_full_name $load] has no timing model"
        continue
      }
      set outputs [get_pins -of_objects $cell -filter "direction==output"]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend tree_pins {*}$outputs
        lappend frontier {*}$outputs
      } elseif {![get_property [lib_port $load] is_clock]} {
        fail "$name: reaches [get_full_name $load], which is no clock pin"
      } elseif {[is_macro $cell]} {
        lappend sinks $load macro
      } elseif {[get_property [lib_port $load] is_register_clock]} {
        lappend sinks $load register
      } elseif {[llength $outputs] == 1} {
        lappend sinks $load gate
        lappend tree_pins {*}$outputs
        lappend frontier {*}$outputs
        lappend gate_enables {*}[get_pins -of_objects $cell -filter "direction==input && lib_pin_name==SE"]
      } else {
        fail "$name: reaches [get_full_name $load] of [get_name $lib_cell], which is neither register nor clock gate"
      }
    }
  }
  dict set trees $name [list $sources $tree_pins $sinks]
}

# every clock pin of a register or macro hangs on some tree
set reached [dict create]
dict for {name tree} $trees {
  foreach {pin kind} [lindex $tree 2] {
    dict set reached [get_full_name $pin] $name
  }
}
set clock_pins [get_pins -hierarchical * -filter "is_register_clock==1"]
set macro_pins {}
foreach cell [get_cells *] {
  if {[is_macro $cell]} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property [lib_port $pin] is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}
set loose {}
foreach pin [concat $clock_pins $macro_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend loose [get_full_name $pin]
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] clock pins on no clock tree, such as [lrange $loose 0 4]"
}

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, although the gate
# is then open. In shift mode the gates' test enables are therefore left free, and every other load of
# scan_en is held at 1 as the mode's constraints hold it.
if {$mode eq "shift"} {
  set scan_loads [get_pins -of_objects [get_cells *] -filter "direction==input && lib_pin_name==SE"]
  set held {}
  foreach pin $scan_loads {
    if {[lsearch -exact $gate_enables $pin] < 0} {
      lappend held $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held
}

# parasitics on every tree net
if {!$estimated} {
  set scene [sta::cmd_scene]
  dict for {name tree} $trees {
    set bare {}
    foreach pin [lindex $tree 1] {
      if {[get_property $pin direction] ne "input" && ![sta::parasitics_annotated $pin $scene]} {
        lappend bare [get_full_name $pin]
      }
    }
    if {[llength $bare] > 0} {
      fail "$name: [llength $bare] tree nets without parasitics, such as [lrange $bare 0 4]"
    }
  }
}

# measure
# Clock gates stand a stage above the leaves, as the plan's gate and leaf stage gives them up to 90 ps
# before the registers, so skew is judged over the register and macro clock pins. The gates' arrivals
# count toward insertion and are listed.
dict for {name tree} $trees {
  lassign $tree sources tree_pins sinks
  set start [get_property [lindex $sources 0] arrival_max_rise]
  set kinds [dict create]
  set latest ""
  set earliest ""
  foreach {pin kind} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
      fail "$name: no clock arrives at [get_full_name $pin]"
      continue
    }
    set delay [expr {$arrival - $start}]
    dict lappend kinds $kind $delay
    if {$latest eq "" || $delay > [lindex $latest 0]} {
      set latest [list $delay [get_full_name $pin]]
    }
    if {$kind ne "gate" && ($earliest eq "" || $delay < [lindex $earliest 0])} {
      set earliest [list $delay [get_full_name $pin]]
    }
  }
  set worst_slew ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$name: no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $slew_limit} {
      incr over
    }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
  }
  if {$earliest eq ""} {
    fail "$name: no register or macro clock pins"
    continue
  }

  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set slew [lindex $worst_slew 0]
  set verdict pass
  if {$insertion_limit ne "" && $insertion > $insertion_limit} {
    fail [format "%s: insertion %.1f ps over %.0f at %s" $name $insertion $insertion_limit [lindex $latest 1]]
    set verdict FAIL
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.1f ps over %.0f, from %s to %s" $name $skew $skew_limit [lindex $earliest 1] [lindex $latest 1]]
    set verdict FAIL
  }
  if {$slew > $slew_limit} {
    fail [format "%s: slew %.1f ps over %.0f at %s, and %d tree pins over in all" $name $slew $slew_limit [lindex $worst_slew 1] $over]
    set verdict FAIL
  }
  puts [format "clock %-8s %-2s %-5s sinks %5d  insertion %6.1f  skew %6.1f  slew %5.1f  pins %5d  %s" \
    $name $corner $mode [expr {[llength $sinks] / 2}] $insertion $skew $slew [llength $tree_pins] $verdict]
  foreach kind {register gate macro} {
    if {[dict exists $kinds $kind]} {
      set delays [lsort -real [dict get $kinds $kind]]
      puts [format "  %-8s %5d  %6.1f to %6.1f ps" $kind [llength $delays] [lindex $delays 0] [lindex $delays end]]
    }
  }
  puts [format "  latest %s, earliest %s, worst slew %s" [lindex $latest 1] [lindex $earliest 1] [lindex $worst_slew 1]]
}

puts "macro clock pins: [llength $macro_pins]"
if {$estimated} {
  puts "parasitics: estimated from placement"
} else {
  puts "parasitics: $::env(CHECK_SPEF)"
}
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures] > 0} {
  puts "check_clocks $corner $mode: FAIL"
  exit 1
}
puts "check_clocks $corner $mode: pass"
