# SIGNOFF_MODE is func or shift at sign-off. Without it the flow's constraints are read: func clocks
# with scan_en left free, so that the shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# REVISION is A0 (the default) or B0, which takes the revised fast-corner guidance: 10 ps of hold
# uncertainty and a 90 ps data transition limit. Both revisions read this one file.
set revision A0
if {[info exists ::REVISION]} {
  set revision $::REVISION
} elseif {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
switch -- $revision {
  A0 {
    set hold_uncertainty 5
    set data_transition 120
  }
  B0 {
    set hold_uncertainty 10
    set data_transition 90
  }
  default {
    error "REVISION must be A0 or B0, not '$revision'"
  }
}

# clocks
# In func mode clk_ctrl is divided from clk's source at the chip top and rises with every second edge of
# clk. In shift mode both pins carry the tester's 100 MHz clock.
if {$mode eq "shift"} {
  set core_period 10000
  set ctrl_period 10000
} else {
  set core_period 1000
  set ctrl_period 2000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_ctrl -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports clk_ctrl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# crossings between the two clocks also carry the 20 ps allowed between their pins at integration
set crossing_hold [expr {$hold_uncertainty + 20}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_ctrl] -setup 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_ctrl] -hold $crossing_hold
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk] -setup 50
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk] -hold $crossing_hold

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros get 10 % instead, as they have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# test mode
if {$mode eq "func"} {
  # functional mode holds every clock gate's test enable and scan mux off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode opens every clock gate and selects the scan input of every scan flop
  set_case_analysis 1 [get_ports scan_en]
}

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 60 [all_clocks]

# port budgets count from the mean clock arrival at the registers
# In shift mode the tester drives and samples every port, with 3 ns of the 10 ns period on each side.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ctrl_arrival [at_mean_arrival clk_ctrl]
set shift [expr {$mode eq "shift"}]

# ingress stream
set ingress_inputs [get_ports {ing_tdata* ing_tkeep* ing_tid* ing_tlast ing_tvalid}]
set_input_delay {*}$core_arrival -max [expr {$shift ? 3000 : 400}] $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max [expr {$shift ? 3000 : 450}] [get_ports ing_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports ing_tready]

# dispatch stream
set dispatch_outputs [get_ports {dsp_tdata* dsp_tkeep* dsp_tdest* dsp_tlast dsp_tvalid}]
set_output_delay {*}$core_arrival -max [expr {$shift ? 3000 : 500}] $dispatch_outputs
set_output_delay {*}$core_arrival -min 0 $dispatch_outputs
set_input_delay {*}$core_arrival -max [expr {$shift ? 3000 : 550}] [get_ports dsp_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports dsp_tready]

# credit return
set credit_inputs [get_ports {crd_valid crd_core* crd_count*}]
set_input_delay {*}$core_arrival -max [expr {$shift ? 3000 : 550}] $credit_inputs
set_input_delay {*}$core_arrival -min 0 $credit_inputs
set_output_delay {*}$core_arrival -max [expr {$shift ? 3000 : 500}] [get_ports crd_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports crd_ready]

# control port on clk_ctrl
set control_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$ctrl_arrival -max [expr {$shift ? 3000 : 800}] $control_inputs
set_input_delay {*}$ctrl_arrival -min 0 $control_inputs
set_output_delay {*}$ctrl_arrival -max [expr {$shift ? 3000 : 800}] $control_outputs
set_output_delay {*}$ctrl_arrival -min 0 $control_outputs

# scan, half a core period outside shift mode
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_arrival -max [expr {$shift ? 3000 : 500}] $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max [expr {$shift ? 3000 : 500}] [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# The flow gives scan_en the whole cycle, since func mode holds it at 0 and shift mode has 10 ns, so
# its buffer tree to every scan flop and clock gate is built for slew alone.
if {$mode eq "flow"} {
  set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
}

# resets
set reset_inputs [get_ports {rst_core_n rst_ctrl_n}]

# both reset pins are asynchronous and reach only the clear pins of their two-flop synchronizers:
# bound that wire to half a core period so that both stages clear in the same cycle
set_max_delay -ignore_clock_latency 500 -from $reset_inputs

# the release is synchronized, so the pins have no hold relation to either clock
set_false_path -hold -from $reset_inputs
