# share of SLVT among the placed standard cells; fill, tap and decap cells and the macros are not counted
set limit 25.0

if {![file exists $::env(CHECK_DEF)]} {
  puts "check_vt: FAIL, $::env(CHECK_DEF) is missing"
  exit 1
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set counts [dict create LVT 0 RVT 0 SLVT 0]
set flavors {L LVT R RVT SL SLVT}
set skipped 0
set macros 0
set unknown {}
set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
    incr skipped
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
    dict incr counts [dict get $flavors $suffix]
  } else {
    lappend unknown $master
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "counted: $total standard cells; not counted: $skipped fill, tap and decap cells and $macros macros"
dict for {flavor count} $counts {
  puts [format "%-4s %6d  %5.1f%%" $flavor $count [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]]
}

set failures {}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells of no known threshold flavor, such as [lrange [lsort -unique $unknown] 0 4]"
}
if {[llength $unplaced] > 0} {
  lappend failures "[llength $unplaced] cells not placed, such as [lrange $unplaced 0 4]"
}
if {$total == 0} {
  lappend failures "no standard cells in $::env(CHECK_DEF)"
} else {
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  if {$share > $limit} {
    lappend failures [format "SLVT is %.1f%% of the cells, over %.0f%%" $share $limit]
  }
}

foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures] > 0} {
  puts "check_vt: FAIL"
  exit 1
}
puts [format "check_vt: pass, SLVT %.1f%% of %d cells (at most %.0f%%)" $share $total $limit]
