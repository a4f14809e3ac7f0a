# An input port's buffer more than 10 um from its pin is moved next to it, ahead of legalization.
# Global placement pulls it toward the loads, and the wire it leaves between the pin and the buffer
# is one that a timing view holds only as pin load (the north-edge control inputs were 50 um from
# their buffers). Pins above a bank keep their buffers where they are, since no row lies under them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(2.0 * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] isBlock] || ![string match "BUF*" [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set origin [$buffer getLocation]
  if {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y) <= 10 * $dbu} {
    continue
  }
  set blocked 0
  foreach box $macro_boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      set blocked 1
    }
  }
  if {$blocked} {
    incr kept
    continue
  }
  $buffer setLocation $x $y
  incr moved
}
puts "place_repair: $moved input buffers moved to their pins, $kept left under banks"

# Timing-driven placement keeps none of the buffers that it tries while cells are still far from
# their places (GPL_KEEP_OVERFLOW = 0), since those piled up on the long buses. Setup is repaired
# here once, on the spread placement.
estimate_parasitics -placement
repair_timing_helper -setup
