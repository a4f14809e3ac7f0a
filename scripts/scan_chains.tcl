# trace every scan chain from scan_in[i] to scan_out[i] through buffers and inverters, and write its
# length, its inversions and its clock for the shift simulation; exits 1 on a broken or mixed chain
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}

# typical libraries, for the cells' functions
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set library_folder $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  dict for {group date} $library_dates {
    read_liberty [lindex [glob $library_folder/asap7sc7p5t_${group}_${flavor}_TT_nldm_$date.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $library_folder/$macro.lib
}

# a layout is written out as a netlist first, so that the trace and the simulation read one file
if {[info exists ::env(SCAN_DEF)]} {
  read_def $::env(SCAN_DEF)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
} else {
  read_verilog $::env(SCAN_NETLIST)
  link_design amu
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc only_output {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $outputs] != 1} {
    error "[get_full_name $cell] has [llength $outputs] outputs"
  }
  return $outputs
}

# scan inputs and scan output ports reached from a net through buffers and inverters, each with the
# inversions on the way
proc reached {net inverted} {
  set found {}
  set frontier [list $net $inverted]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net inverted]
    foreach load [net_loads $net] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq ""} {
        continue
      }
      if {[get_property $lib_cell is_buffer]} {
        lappend frontier [pin_net [only_output $cell]] $inverted
      } elseif {[get_property $lib_cell is_inverter]} {
        lappend frontier [pin_net [only_output $cell]] [expr {!$inverted}]
      } elseif {[get_property $load lib_pin_name] eq "SI"} {
        lappend found $load $inverted
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
      if {[string match {scan_out\[*} [get_full_name $port]]} {
        lappend found $port $inverted
      }
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_port {net} {
  set path {}
  set port ""
  while {$port eq ""} {
    if {[dict exists $::clock_of_net $net]} {
      set port [dict get $::clock_of_net $net]
      break
    }
    lappend path $net
    set inputs [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $inputs] > 0} {
      set port [get_full_name [lindex $inputs 0]]
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      set port none
      break
    }
    set cell [get_cells -of_objects $drivers]
    set clock_inputs [get_pins -of_objects $cell -filter "direction==input && is_clock==1"]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $clock_inputs] == 1} {
      set net [pin_net $clock_inputs]
    } elseif {[llength $inputs] == 1} {
      set net [pin_net $inputs]
    } else {
      set port none
      break
    }
  }
  foreach step $path {
    dict set ::clock_of_net $step $port
  }
  return $port
}

set failures {}
set on_chain [dict create]
set chains {}
set index 0
while {[llength [get_ports -quiet "scan_in\[$index\]"]] > 0} {
  set scan_out [get_ports -quiet "scan_out\[$index\]"]
  set net [pin_net [sta::get_port_pin_error port [get_ports "scan_in\[$index\]"]]]
  set inverted 0
  set length 0
  set clocks {}
  set problem ""
  while {$problem eq ""} {
    set flops {}
    set ports {}
    foreach {target parity} [reached $net $inverted] {
      if {[sta::object_type $target] eq "Port"} {
        lappend ports $target $parity
      } else {
        lappend flops $target $parity
      }
    }
    if {[llength $flops] == 0 && [llength $ports] == 2 && [lindex $ports 0] eq $scan_out} {
      set inverted [lindex $ports 1]
      break
    }
    if {[llength $flops] != 2 || [llength $ports] != 0} {
      set names [lmap {target parity} [concat $flops $ports] {get_full_name $target}]
      set problem "after $length flops the chain reaches [llength $names] scan inputs or ports: [lrange $names 0 3]"
      break
    }
    lassign $flops scan_in inverted
    set cell [get_cells -of_objects $scan_in]
    set name [get_full_name $cell]
    if {[dict exists $on_chain $name]} {
      set problem "[get_full_name $cell] is reached twice"
      break
    }
    dict set on_chain $name $index
    incr length

    # SDFH has only QN, so the chain inverts at each flop
    set output [only_output $cell]
    if {[get_property $output lib_pin_name] eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set clock [clock_port [pin_net [get_pins -of_objects $cell -filter "direction==input && is_clock==1"]]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [pin_net $output]
  }
  if {$problem eq "" && $length == 0} {
    set problem "no flops"
  }
  if {$problem eq "" && [llength $clocks] != 1} {
    set problem "flops on more than one clock: $clocks"
  }
  if {$problem ne ""} {
    lappend failures "chain $index: $problem"
  } else {
    lappend chains [list $index $length $inverted [lindex $clocks 0]]
    puts [format "chain %2d: %4d flops on %-8s %s" $index $length [lindex $clocks 0] \
      [expr {$inverted ? "inverting" : "not inverting"}]]
  }
  incr index
}
if {$index == 0} {
  lappend failures "the netlist has no scan_in port"
}

# every scan flop is on a chain
set scan_flops [get_cells -of_objects [get_pins -of_objects [get_cells *] -filter "lib_pin_name==SI"]]
set off_chain {}
foreach cell $scan_flops {
  if {![dict exists $on_chain [get_full_name $cell]]} {
    lappend off_chain [get_full_name $cell]
  }
}
if {[llength $off_chain] > 0} {
  lappend failures "[llength $off_chain] of [llength $scan_flops] scan flops on no chain, such as [lrange $off_chain 0 4]"
}

foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures] > 0} {
  puts "scan_chains: FAIL"
  exit 1
}

set file [open $::env(SCAN_CHAINS) w]
foreach chain $chains {
  puts $file [lrange $chain 0 2]
}
close $file
puts "scan_chains: pass, [llength $chains] chains, [dict size $on_chain] flops"
