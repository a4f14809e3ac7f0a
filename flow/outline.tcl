# core area from the netlist: cells with their scan twins, taps and macros at the target utilization
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub $::env(SCAN_FLOP_FROM) [$master getName] $::env(SCAN_FLOP_TO)]]
  if {$twin ne "NULL" && $twin ne $master} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / ($dbu * $dbu)}]

# taps depend on the outline, so size it twice
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_TARGET_UTILIZATION)}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_width [expr {sqrt($core_area * $::env(CORE_TARGET_ASPECT))}]
  set core_height [expr {$core_width / $::env(CORE_TARGET_ASPECT)}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (ceil($core_width / (2.0 * $::env(TAP_DISTANCE))) + 4)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $::env(CORE_TARGET_UTILIZATION)}]
}

set sites [expr {round($core_width / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# the die takes the aspect ratio: equal margins at the sides, whole rows above and below
set margin_x $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin_x}]
set margin_y [expr {round(($die_width / $::env(CORE_TARGET_ASPECT) - $core_height) / (2 * $row_height)) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells with scan %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area [expr {int($taps)}]]
puts [format "outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
