# holds the floorplan's outline to its targets: aspect 1.6 within 1%, utilization 48% within half a point
source [file join [file dirname [info script]] check_common.tcl]
read_layout $::env(FLOOR_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# cells, taps and macros at the floorplan, against the core
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
judge [expr {$cells > 0}] "$cells instances at the floorplan"

set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect / 1.6 - 1) <= 0.01}] \
  [format "die %.2f x %.2f um = %.0f um2, aspect %.4f (1.6 within 1%%)" \
    $die_width $die_height [expr {$die_width * $die_height}] $aspect]

set utilization [expr {100.0 * $used / $core_area}]
judge [expr {abs($utilization - 48.0) <= 0.5}] \
  [format "floorplan utilization %.2f%% of a %.0f um2 core (48 within half a point)" $utilization $core_area]

finish outline
