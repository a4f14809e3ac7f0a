lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# standard cells at SS, 0.63 V, 100 C
# SLVT is left out while LVT and RVT meet the clock, to stay well under the 25% cap on SLVT cells.
set flavors {LVT RVT}
foreach flavor $flavors {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}

# macros last, since the first library sets the units
set macros {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef [glob $platform/lef/asap7sc7p5t_28_[string range $flavor 0 end-2]_1x_*.lef]
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Every flop must have an SDFH twin, since flops are swapped for scan flops after the floorplan: only
# DFFHQN* stays. DFFASRHQNx1 is kept for the reset synchronizers, which need its clear and stay off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
unset_dont_use ICGx2_ASAP7_75t_L
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as the RTL names them, so that sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units are grouped for their counts, with logic optimised across them
set_keep_hierarchy -all -across

read_rtl -top amu {*}$rtl_files
set_reset_inputs {rst_core_n rst_ctrl_n}
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical u_icg]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt

# worst path into each unit
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
file delete $out_dir/unit_paths.txt
foreach unit {u_ingress u_htable u_order g_queue*u_queue g_queue*u_bank_pair u_dispatch u_ctrl u_reset} {
  report_checks -to [lsearch -all -inline -glob $registers $unit/*] >> $out_dir/unit_paths.txt
}

# cells by unit and threshold flavor
set units {u_ingress u_htable u_order u_queue u_bank_pair u_dispatch u_ctrl u_reset amu total}
foreach unit $units {
  foreach column {cells area L R SL macro} {
    set count($unit,$column) 0
  }
}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] ./]
  set unit [lindex $path 0]
  if {[string match g_queue* $unit]} {
    set unit [lindex $path 1]
  }
  if {$unit ni $units || [llength $path] == 1} {
    set unit amu
  }
  set flavor macro
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor
  foreach key [list $unit total] {
    incr count($key,cells)
    incr count($key,$flavor)
    set count($key,area) [expr {$count($key,area) + [get_property $cell area]}]
  }
}
set out [open $out_dir/units.txt w]
puts $out [format "%-12s %8s %10s %8s %8s %8s %7s" unit cells area LVT RVT SLVT macros]
foreach unit $units {
  puts $out [format "%-12s %8d %10.1f %8d %8d %8d %7d" $unit $count($unit,cells) $count($unit,area) \
    $count($unit,L) $count($unit,R) $count($unit,SL) $count($unit,macro)]
}
close $out

# the netlist comes last, so that a failed run leaves none
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/amu.v
