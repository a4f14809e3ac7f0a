# worst setup path of each path class at SS on one layout database; exits 1 when a class has no path
set database $::env(PATHS_ODB)
set work $::env(PATHS_WORK)
file mkdir $work

if {![file exists $database]} {
  puts "path_classes: FAIL, $database is missing"
  exit 1
}

# the stage decides the parasitics: place and cts estimate from placement, grt from the global routes,
# route extracts the routed wires (or reads PATHS_SPEF)
set stage ""
if {[info exists ::env(PATHS_STAGE)]} {
  set stage $::env(PATHS_STAGE)
} else {
  switch -glob -- [file tail $database] {
    3_* { set stage place }
    4_* { set stage cts }
    5_1_* { set stage grt }
    5_* - 6_* { set stage route }
  }
}
if {$stage ni {place cts grt route}} {
  puts "path_classes: FAIL, no stage for $database (PATHS_STAGE is place, cts, grt or route)"
  exit 1
}

read_db $database

# slow corner; the macros have a typical view only, which serves every corner
set library_folder $::env(PLATFORM_DIR)/lib/NLDM
set libraries [glob -nocomplain $library_folder/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]
if {[llength $libraries] == 0} {
  puts "path_classes: FAIL, no SS libraries in $library_folder"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $library_folder/$macro.lib
}

# sign-off's func mode
set ::env(SIGNOFF_MODE) func
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $::env(PATHS_SDC)

# parasitics
switch -- $stage {
  place - cts {
    source $::env(PATHS_WIRE_RC)
    estimate_parasitics -placement
  }
  grt {
    source $::env(PATHS_WIRE_RC)
    estimate_parasitics -global_routing
  }
  route {
    if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
      set spef $::env(PATHS_SPEF)
    } else {
      set spef $work/extracted.spef
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
  }
}
puts "path_classes: $database, stage $stage, time in [sta::unit_scale_abbreviation time]s"

# pins whose name (without escapes) matches one of the patterns; each pattern's count goes to the log, so
# that a pattern that matches nothing shows even where the others give the class a path
set pattern_counts {}
proc matching {class pins patterns} {
  set found {}
  foreach pattern $patterns {
    set count 0
    foreach pin $pins {
      if {[regexp $pattern [string map {\\ {}} [get_full_name $pin]]]} {
        lappend found $pin
        incr count
      }
    }
    lappend ::pattern_counts [format "%-14s %6d pins  %s" $class $count $pattern]
  }
  return $found
}

set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]

# classes: name, start (ports or registers, macros included) and the end pins' patterns
set classes {
  {ingress_port   ports     {{^ing_t(data|keep|valid|id|last)}} {}}
  {finder         registers {} {{^u_ingress\.u_finder\.} {^u_ingress\.u_buffer\.}}}
  {grant_loop     registers {} {{^u_dispatch\.u_arbiter\.} {^u_dispatch\.u_credit\.} {^u_dispatch\.head_}
                                {^g_queue\[[0-9]+\]\.u_queue\.u_fifo\.head}}}
  {read_converge  registers {{^g_queue\[[0-9]+\]\.u_bank_pair\.[^/]*/}} {{^u_dispatch\.}}}
  {write_bus      registers {{^u_write_buffer\.}} {{^g_queue\[[0-9]+\]\.u_bank_pair\.g_bank\[[0-9]+\]\.}}}
}

set failures 0
set found_paths {}
puts [format "%-14s %10s  %s" class "slack" "startpoint -> endpoint"]
foreach class $classes {
  lassign $class name start_kind start_patterns end_patterns
  set options {}
  if {$start_kind eq "ports"} {
    set starts [matching $name [all_inputs] $start_patterns]
  } elseif {[llength $start_patterns] > 0} {
    set starts [matching $name $register_clocks $start_patterns]
  } else {
    set starts $register_clocks
  }
  lappend options -from $starts
  set ends {}
  if {[llength $end_patterns] > 0} {
    set ends [matching $name $register_data $end_patterns]
    lappend options -to $ends
  }
  set paths {}
  if {[llength $starts] > 0 && ([llength $end_patterns] == 0 || [llength $ends] > 0)} {
    set paths [find_timing_paths -path_delay max -sort_by_slack {*}$options]
  }
  if {[llength $paths] == 0} {
    puts [format "%-14s %10s  no path (%d start pins, %d end pins)" $name none [llength $starts] [llength $ends]]
    incr failures
    continue
  }
  set path [lindex $paths 0]
  lappend found_paths $name $path
  puts [format "%-14s %10.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set paths [find_timing_paths -path_delay max -sort_by_slack]
if {[llength $paths] == 0} {
  puts [format "%-14s %10s  no path" overall none]
  incr failures
} else {
  set path [lindex $paths 0]
  lappend found_paths overall $path
  puts [format "%-14s %10.1f  %s -> %s" overall [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "\npins matched by each pattern"
puts [join $pattern_counts \n]

# each class's path in full
foreach {name path} $found_paths {
  puts "\n==== $name"
  sta::report_path_end $path
}

if {$failures > 0} {
  puts "\npath_classes: FAIL, classes without a path: $failures"
  exit 1
}
puts "\npath_classes: pass"
