proc read_layout {def} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $def
}

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# prints the count and exits 1 on any failed check
proc finish {name} {
  if {$::failures > 0} {
    puts "$name: $::failures failed"
    exit 1
  }
  puts "$name: all passed"
  exit 0
}
