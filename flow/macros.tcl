set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# banks by queue: the index of the bank pair instance that holds them
set banks [dict create]
foreach inst [macros_of $block fakeram7_64x256] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\[(\d+)\]\.u_bank_pair|u_bank_pair\[(\d+)\]} $name -> outer inner]} {
    error "bank [$inst getName] is not inside a bank pair"
  }
  dict lappend banks [expr {$outer ne "" ? $outer : $inner}] $inst
}

set queues [lsort -integer [dict keys $banks]]
set pairs_per_row [expr {([llength $queues] + 1) / 2}]
lassign [size_of [lindex [dict get $banks [lindex $queues 0]] 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set row_width [expr {$pairs_per_row * $pair_width}]
if {$row_width > $core_ux - $core_lx} {
  error [format "%d bank pairs need %.2f um, the core is %.2f um wide" \
    $pairs_per_row $row_width [expr {$core_ux - $core_lx}]]
}

# place_macro puts pins on tracks, which can lift a bank flush with the north edge out of the core
set track_pitch 0.048

# pairs stand back to back from the east edge; the spare width goes to ingress on the west
# first queues along the north edge, the rest along the south, west to east
foreach queue $queues {
  set pair [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $banks $queue]]
  if {[llength $pair] != 2} {
    error "queue $queue has [llength $pair] banks"
  }
  set column [expr {$queue % $pairs_per_row}]
  set x [expr {$core_ux - $row_width + $column * $pair_width}]
  if {$queue < $pairs_per_row} {
    set y [expr {$core_uy - $bank_height - $track_pitch}]
  } else {
    set y $core_ly
  }

  # even bank mirrored so both pin edges face the channel between them
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[lindex $pair 1] getName] \
    -location [list [expr {$x + $bank_width + $::env(BANK_CHANNEL)}] $y] -orientation R0
}

# handler table and state register files back to back in the middle band, a quarter of the way
# east: the table's pins face ingress, the register files' pins face ordering and the queues
set band_middle [expr {($core_ly + $core_uy) / 2}]
set spine_x [expr {$core_lx + 0.25 * ($core_ux - $core_lx)}]

set table [lindex [macros_of $block fakeram7_256x32] 0]
lassign [size_of $table] table_width table_height
place_macro -macro_name [$table getName] \
  -location [list $spine_x [expr {$band_middle - $table_height / 2}]] -orientation R0

set state_files [lsort -dictionary [lmap inst [macros_of $block fakeregfile_128x64] {$inst getName}]]
set y $band_middle
foreach name $state_files {
  lassign [size_of [$block findInst $name]] file_width file_height
  set y [expr {$y - $file_height}]
}
set y [expr {$band_middle + ($band_middle - $y) / 2}]
foreach name $state_files {
  set y [expr {$y - $file_height}]
  place_macro -macro_name $name -location [list [expr {$spine_x + $table_width}] $y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
