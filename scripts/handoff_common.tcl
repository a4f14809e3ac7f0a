set corner $::env(HANDOFF_CORNER)

proc read_libraries {corner} {
  set library_folder $::env(PLATFORM_DIR)/lib/NLDM
  set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavor {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      read_liberty [lindex [glob $library_folder/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $library_folder/$macro.lib
  }
}

proc load_design {corner} {
  read_libraries $corner
  read_verilog $::env(HANDOFF_NETLIST)
  link_design amu
  read_spef $::env(HANDOFF_SPEF_FOLDER)/$corner.spef
}

proc picoseconds {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# A path search frees the paths of the search before it, and reading them then crashed the timer, so
# every search is read at once.
proc worst_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  return [picoseconds [[lindex $paths 0] slack]]
}

# Worst slack of a bus from the timer's own slack at each of its ports. A port under case analysis keeps
# a slack too, though no path starts there, so a report looks for the path as well.
proc bus_slack {ports side} {
  set worst none
  foreach port $ports {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
}

# ports by bus, in name order
proc port_buses {} {
  set buses {}
  foreach port [get_ports *] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    dict lappend buses $bus $port
  }
  return [lsort -stride 2 -index 0 $buses]
}

# Worst setup and hold slack of every path group and of every port bus, one line each. The project's
# constraints and the hand-off file must give the same lines.
proc write_slacks {path} {
  set channel [open $path w]
  foreach group [lsort [sta::path_group_names]] {
    if {$group eq "unconstrained"} continue
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      puts $channel [list group $group $check [worst_slack $paths]]
    }
  }
  dict for {bus ports} [port_buses] {
    foreach {check side} {setup max hold min} {
      puts $channel [list port $bus $check [bus_slack $ports $side]]
    }
  }
  close $channel
}
