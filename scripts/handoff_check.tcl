source [file join [file dirname [info script]] handoff_common.tcl]
load_design $corner

# The hand-off file must stand alone, so it may read no other file.
set constraints [file normalize $::env(HANDOFF_SDC)]
rename source builtin_source
proc source {args} {
  set file [file normalize [lindex $args end]]
  if {$file ne $::constraints} {
    error "the hand-off constraints read $file"
  }
  uplevel 1 [list builtin_source {*}$args]
}

read_sdc $constraints
write_slacks $::env(HANDOFF_SLACKS)
