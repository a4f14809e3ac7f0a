source [file join [file dirname [info script]] handoff_common.tcl]

read_libraries $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF_FOLDER)/$corner.spef
read_sdc $::env(HANDOFF_SDC)

# The router times the inputs of a gate that share one net as switching together, and a top's timer
# times them one at a time, so the hook turns that off. Without it the view's input checks came out
# up to 16.5 ps tighter than flat timing.
source $::env(TIMING_VIEW_TCL)

write_timing_model -library_name amu_$::env(HANDOFF_REVISION)_$corner -cell_name amu $::env(HANDOFF_LIBERTY)

# clock pin limits
# The writer gives every pin the design-wide limit less the wire to its first cell, and neither a
# clock-path nor a port limit reaches it, so the clock pins would carry the data limit. Each clock pin's
# max_transition is set to its clock-path limit in the written file instead, which is the transition
# that the top must deliver there.
proc clock_pin_limits {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set limits {}
  foreach {line limit clocks} [regexp -all -inline -line {^set_max_transition -clock_path (\S+) (.+)$} $text] {
    foreach clock [uplevel #0 [list subst $clocks]] {
      foreach source [get_property $clock sources] {
        set pin [get_full_name $source]
        if {![dict exists $limits $pin] || $limit < [dict get $limits $pin]} {
          dict set limits $pin $limit
        }
      }
    }
  }
  if {![dict size $limits]} {
    error "$sdc sets no clock-path transition limit"
  }
  return $limits
}

proc set_pin_limits {path limits} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp -line {^\s*time_unit : "1ps";$} [join $lines \n]]} {
    error "$path is not in ps, as the constraints are"
  }
  set depth 0
  set pin ""
  set written {}
  set result {}
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && [dict exists $limits $name]} {
      set pin $name
      set pin_depth $depth
    } elseif {$pin ne "" && $depth == $pin_depth + 1
        && [regsub {^(\s*max_transition : )[^;]*;$} $line "\\1[format %.5f [dict get $limits $pin]];" line]} {
      dict lappend written $pin $line
    }
    lappend result $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  dict for {pin limit} $limits {
    if {![dict exists $written $pin] || [llength [dict get $written $pin]] != 1} {
      error "$path: the clock pin $pin does not hold exactly one max_transition"
    }
  }
  set channel [open $path.part w]
  puts -nonewline $channel [join $result \n]
  close $channel
  file rename -force $path.part $path
  dict for {pin limit} $limits {
    puts "handoff_liberty: $pin max_transition $limit"
  }
}

set_pin_limits $::env(HANDOFF_LIBERTY) [clock_pin_limits $::env(HANDOFF_SDC)]
