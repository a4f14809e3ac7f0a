# The block's constraints are run in a second interpreter that knows no constraint command. Each command
# is recorded there with its values and run in this timer, so that the helpers that measure the clock
# tree see the layout, and what they return is written out as objects of the netlist.
source [file join [file dirname [info script]] handoff_common.tcl]
set mode $::env(HANDOFF_MODE)

# The abstracts are read as at sign-off, because its helper leaves the macros out of the mean clock
# arrival only where it finds them in the database. Without them it chose other reference registers.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
load_design $corner

# recording interpreter
interp create recorder
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_clocks all_inputs
  all_outputs all_registers current_design}
set recorded {}
set calls {}
set objects {}

proc object_text {command arguments} {
  set text "\[$command"
  foreach argument $arguments {
    append text " " [list $argument]
  }
  append text "\]"
  dict set ::objects $text 1
  return $text
}

# pointers that a helper returns become queries by name
proc named_objects {value} {
  set words {}
  foreach word $value {
    if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Instance|Net|Clock)$} $word -> kind]} {
      set query [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} $kind]
      set word [object_text $query [list [get_full_name $word]]]
    }
    lappend words $word
  }
  return $words
}

proc command_text {command arguments} {
  set text $command
  foreach argument $arguments {
    if {[dict exists $::objects $argument]} {
      append text " " $argument
    } else {
      append text " " [list $argument]
    }
  }
  return $text
}

proc record {command args} {
  if {$command in $::queries} {
    return [object_text $command $args]
  }
  set text [command_text $command $args]
  lappend ::recorded $text
  lappend ::calls [list $command $args]
  return [uplevel #0 $text]
}

# Files of the repository run in the recorder. Any other file is a helper of the timer: it runs here, and
# the procs that it defines answer the recorder.
proc recorder_source {file} {
  set file [file normalize $file]
  if {[string match $::env(HANDOFF_ROOT)/* $file]} {
    set channel [open $file]
    set script [read $channel]
    close $channel
    return [interp eval recorder $script]
  }
  set before [info procs ::*]
  uplevel #0 [list source $file]
  foreach name [info procs ::*] {
    if {$name ni $before} {
      interp alias recorder [string trimleft $name :] {} helper_call $name
    }
  }
}

proc helper_call {name args} {
  return [named_objects [uplevel #0 [list $name {*}$args]]]
}

interp alias recorder unknown {} record
interp alias recorder source {} recorder_source

# constraints of the mode, after the clock tree
set ::env(SIGNOFF_MODE) $mode
interp eval recorder [list set ::env(SIGNOFF_MODE) $mode]
interp eval recorder {set ::clock_tree_built 1}
set ::clock_tree_built 1
foreach {name value} $::env(HANDOFF_VARS) {
  set ::env($name) $value
  interp eval recorder [list set ::$name $value]
  interp eval recorder [list set ::env($name) $value]
}
foreach file $::env(HANDOFF_SDC_FILES) {
  recorder_source $file
}

# The file is written in groups. The library's units are stated, because the values are in ps and fF.
set groups {
  create_clock clocks create_generated_clock clocks set_propagated_clock clocks set_clock_latency clocks
  set_clock_uncertainty uncertainty set_clock_groups clocks
  set_timing_derate "on-chip variation"
  set_case_analysis "mode"
  set_driving_cell "drivers, loads and limits" set_load "drivers, loads and limits"
  set_input_transition "drivers, loads and limits" set_max_transition "drivers, loads and limits"
  set_max_capacitance "drivers, loads and limits" set_max_fanout "drivers, loads and limits"
  set_input_delay "port delays" set_output_delay "port delays"
}

proc write_constraints {path header skip {asynchronous 0}} {
  set channel [open $path w]
  puts $channel "# $header"
  puts $channel "# Port delays count from the clock arrival at the named register, the one nearest the mean"
  puts $channel "# arrival of its clock at this corner. The netlist of the same revision holds that register."
  puts $channel ""
  puts $channel "set_units -time ps -capacitance fF -resistance kOhm"
  set last ""
  foreach line $::recorded {
    set command [lindex [split $line] 0]
    if {$command in $skip} continue
    # A bound that ignores clock latency has no clock relation that a view can state. Such pins are
    # asynchronous and end at synchronizers inside the block, so the view gives them no check.
    if {$asynchronous && [regsub {^set_max_delay -ignore_clock_latency \S+ (-from .*)$} $line {set_false_path \1} line]} {
      set command set_false_path
    }
    set group exceptions
    if {[dict exists $::groups $command]} {
      set group [dict get $::groups $command]
    }
    if {$group ne $last} {
      puts $channel ""
      puts $channel "# $group"
      set last $group
    }
    puts $channel $line
  }
  close $channel
}

set header "$::env(HANDOFF_HEADER), $mode mode at the $corner corner"
write_constraints $::env(HANDOFF_OUT) $header {}
if {[info exists ::env(HANDOFF_MODEL_OUT)]} {
  write_constraints $::env(HANDOFF_MODEL_OUT) "$header, without the input driver" {set_driving_cell} 1
}
puts "handoff_sdc: $mode at $corner, [llength $recorded] constraints"

# slacks under the project's own constraints, for the check of the written file
write_slacks $::env(HANDOFF_SLACKS)

if {[info exists ::env(HANDOFF_REPORT)]} {
  source [file join [file dirname [info script]] handoff_timing.tcl]
}
