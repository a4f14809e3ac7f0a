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
