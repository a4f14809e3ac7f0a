set report [open $::env(HANDOFF_REPORT) w]

proc say {args} {
  puts $::report [join $args]
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

proc row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-${width}s" $value]
  }
  say [string trimright $line]
}

# budgets by port from the recorded constraints
set budgets {}
foreach call $calls {
  lassign $call command words
  set value [lindex [lsearch -all -inline -regexp $words {^-?[0-9.]+$}] 0]
  if {$command in {set_input_delay set_output_delay}} {
    set side [expr {"-min" in $words ? "min" : "max"}]
    set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
    set ports [lindex $words end]
  } elseif {$command eq "set_max_delay" && "-from" in $words} {
    set side max
    set clock -
    set ports [lindex $words [expr {[lsearch $words -from] + 1}]]
  } else {
    continue
  }
  foreach port [uplevel #0 [list subst $ports]] {
    dict set budgets [get_full_name $port] $side [list $value $clock]
  }
}

say "# $::env(HANDOFF_HEADER), $mode mode at the $corner corner"
say ""
say "Timing of the block at its pins, $mode mode, $corner corner, with sign-off's parasitics."
say "Times count from the clock edge at the block's own clock pin. Port budgets count from the"
say "mean clock arrival at the registers of their clock, which is given below the crossings."

# ports
set widths {22 6 10 10 12 12 12}
foreach direction {input output} {
  say ""
  if {$direction eq "input"} {
    say "Inputs: the latest arrival at the pin that meets setup is the required time."
    say ""
    row $widths {port bits clock budget required setup hold}
  } else {
    say "Outputs: the latest arrival at the pin."
    say ""
    row $widths {port bits clock budget arrival setup hold}
  }
  row $widths {"" "" "" (ps) (ps) "slack (ps)" "slack (ps)"}
  dict for {bus ports} [port_buses] {
    if {[get_property [lindex $ports 0] direction] ne $direction} continue
    set name [get_full_name [lindex $ports 0]]
    if {![dict exists $budgets $name max]} continue
    lassign [dict get $budgets $name max] budget clock
    set setup [bus_slack $ports max]
    set hold [bus_slack $ports min]
    set time -
    if {$setup ne "none"} {
      set worst_port [lindex [lsort -real -index 0 [lmap port $ports {list [get_property $port slack_max] $port}]] 0 1]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst [lindex [find_timing_paths $side $worst_port -path_delay max -group_path_count 1] 0]
      if {$worst eq ""} {
        set setup none
        set hold none
      } elseif {$direction eq "input"} {
        set setup [picoseconds [$worst slack]]
        set time [format %.1f [expr {[picoseconds [[[$worst path] start_path] arrival]] + $setup}]]
      } else {
        set setup [picoseconds [$worst slack]]
        set time [format %.1f [picoseconds [$worst data_arrival_time]]]
      }
    }
    set bits [llength $ports]
    set label [expr {$bits > 1 ? "$bus\[[expr {$bits - 1}]:0\]" : $bus}]
    foreach value {setup hold} {
      set $value [expr {[set $value] eq "none" ? "-" : [format %.1f [set $value]]}]
    }
    row $widths [list $label $bits $clock $budget $time $setup $hold]
  }
}

say ""
say "A dash marks a port with no path in this mode, such as an input held by case analysis. The"
say "reset inputs are bounded by a maximum delay to their synchronizers, given as their budget."

# crossings
say ""
say "Crossings between the registers of the two clocks, worst path each way:"
say ""
set widths {10 10 7 12 50}
row $widths {from to check "slack (ps)" "startpoint -> endpoint"}
set worst_crossings {}
foreach {from to} {clk clk_ctrl clk_ctrl clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
      -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      row $widths [list $from $to $check none ""]
      continue
    }
    set worst [lindex $paths 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    row $widths [list $from $to $check [format %.1f [picoseconds [$worst slack]]] "$start -> $end"]
    lappend worst_crossings [list $from $to $delay]
  }
}
foreach crossing $worst_crossings {
  lassign $crossing from to delay
  say ""
  say [string trimright [captured [list report_checks -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $delay -digits 1]]]
}

# mean arrival
say ""
say "Mean clock arrival at the registers, from which the port budgets count:"
say ""
foreach clock {clk clk_ctrl} {
  say [format "  %-9s %8.1f ps" $clock [mean_clock_arrival $clock]]
}

# clock trees, as timed and without the derates
say ""
say "Clock latency at the register and macro clock pins, with the on-chip variation derates:"
say ""
say [string trimright [captured {report_clock_latency -digits 1}]]
unset_timing_derate
say ""
say "The same without derates, the tree's own delays:"
say ""
say [string trimright [captured {report_clock_latency -digits 1}]]

close $report
