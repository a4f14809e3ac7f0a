# holds a placed DEF to legal macros and cells and to connected supplies; exits 1 on any miss
source [file join [file dirname [info script]] check_common.tcl]
read_layout $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# macros inside the core, on the grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 19}] "[llength $macros] macros (19 expected)"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  judge [string equal [$inst getPlacementStatus] FIRM] "$name is fixed ([$inst getPlacementStatus])"
  judge [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "$name lies inside the die"
  set origin [$inst getOrigin]
  judge [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}] "$name is on the manufacturing grid"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    set apart [expr {[$first xMax] <= [$second xMin] || [$second xMax] <= [$first xMin] || \
      [$first yMax] <= [$second yMin] || [$second yMax] <= [$first yMin]}]
    if {!$apart} {
      judge 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# every instance placed and legal
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] "$unplaced unplaced instances"
set legal [expr {![catch {check_placement -verbose} message]}]
judge $legal "check_placement [expr {$legal ? {is clean} : $message}]"

# supplies: every power and ground pin on a net of its kind
set unconnected 0
set wrong 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {[$net getSigType] ne $type} {
      incr wrong
    }
  }
}
judge [expr {$unconnected == 0}] "$unconnected unconnected supply pins"
judge [expr {$wrong == 0}] "$wrong supply pins on a net of the other kind"

finish check_placed
