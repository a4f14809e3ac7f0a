# soft blockage over each pin channel between the banks of a pair: global placement leaves the
# channels to the pins' wiring, while repair and hold buffers may still be legalized there
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set mirrored {}
set upright {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {[$inst getOrient] eq "MY"} {
    lappend mirrored $inst
  } else {
    lappend upright $inst
  }
}

set channels 0
foreach left $mirrored {
  set left_box [$left getBBox]
  foreach right $upright {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {[$right_box yMin] != [$left_box yMin] || $gap <= 0 || $gap > 15 * $dbu} {
      continue
    }
    create_blockage -soft -region [list \
      [expr {double([$left_box xMax]) / $dbu}] [expr {double([$left_box yMin]) / $dbu}] \
      [expr {double([$right_box xMin]) / $dbu}] [expr {double([$left_box yMax]) / $dbu}]]
    incr channels
  }
}

if {$channels != [llength $mirrored]} {
  error "found $channels bank channels for [llength $mirrored] bank pairs"
}
puts "blockages: $channels bank channels"

# The register files' M4 rails end 24 nm short of the pins on their edge, and a via dropped onto such
# a pin overlaps the rail (17 shorts in the first route). V3 and V4 are kept 0.1 um clear of that edge,
# so that each pin is left on M4 to a via outside the macro.
set tech [[ord::get_db] getTech]
set pin_strip [expr {round(0.1 * $dbu)}]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set strip_left [expr {[$box xMax] - $pin_strip}]
  } else {
    set strip_left [$box xMin]
  }
  foreach cut {V3 V4} {
    odb::dbObstruction_create $block [$tech findLayer $cut] \
      $strip_left [$box yMin] [expr {$strip_left + $pin_strip}] [$box yMax]
  }
  incr kept
}
if {$kept != 2} {
  error "found $kept register files, 2 expected"
}
puts "blockages: via keep-out at the pins of $kept register files"
