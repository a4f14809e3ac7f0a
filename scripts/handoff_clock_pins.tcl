# the clock-net limit, at both clock pins and at any other pin that a view marks as a clock
set clock_limit 60.0
set clock_pins {clk clk_ctrl}

# pin groups of the cell: name, clock attribute and every max_transition directly inside
proc view_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*time_unit : "1ps";$} $text]} {
    error "$path does not state its times in ps"
  }
  set lines [split $text \n]
  set pins {}
  set depth 0
  set pin ""
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin clock 0
      dict set pins $pin limits {}
    } elseif {$pin ne "" && $depth == $pin_depth + 1} {
      if {[regexp {^\s*clock : true;$} $line]} {
        dict set pins $pin clock 1
      } elseif {[regexp {^\s*max_transition : ([^;]*);$} $line -> value]} {
        dict with pins $pin {
          lappend limits $value
        }
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  return $pins
}

set views $::env(HANDOFF_VIEWS)
if {![llength $views]} {
  puts "handoff: no view to check"
  exit 1
}
set failed 0
foreach view $views {
  if {![file isfile $view]} {
    puts "handoff: $view is missing"
    incr failed
    continue
  }
  if {[catch {view_pins $view} pins]} {
    puts "handoff: $pins"
    incr failed
    continue
  }
  set view_misses 0
  foreach pin $clock_pins {
    if {![dict exists $pins $pin]} {
      puts "handoff: $view has no pin $pin"
      incr view_misses
    }
  }
  set checked {}
  dict for {pin fields} $pins {
    if {[dict get $fields clock] || $pin in $clock_pins} {
      lappend checked $pin
    }
  }
  foreach pin $checked {
    set limits [dict get $pins $pin limits]
    if {[llength $limits] == 1 && [string is double -strict [lindex $limits 0]]
        && [lindex $limits 0] == $clock_limit} {
      continue
    }
    set value none
    if {[llength $limits]} {
      set value [join $limits ", "]
    }
    puts "handoff: $view pin $pin max_transition $value, not [format %g $clock_limit] ps"
    incr view_misses
  }
  if {$view_misses} {
    incr failed
  } else {
    puts "handoff: [file tail $view] gives [join $checked { and }] a max_transition of [format %g $clock_limit] ps"
  }
}
if {$failed} {
  puts "handoff: $failed of [llength $views] views miss the clock pins' limit"
  exit 1
}
