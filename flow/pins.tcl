# pin sides by interface, on the band between the two bank rows where the logic sits
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getHeight]) / $dbu}]

set band_low [expr {$core_ly + $bank_height + $::env(MACRO_ROWS_HALO_Y)}]
set band_high [expr {$core_uy - $bank_height - $::env(MACRO_ROWS_HALO_Y)}]
set middle [expr {($core_lx + $core_ux) / 2}]

# ingress on the west, dispatch and credits on the east
set_io_pin_constraint -pin_names {ing_*} -region [format "left:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names {dsp_* crd_*} -region [format "right:%.3f-%.3f" $band_low $band_high]

# Control goes on the north edge west of the bank row, the one stretch of that edge with rows below
# it, so that each input buffer stands next to its pin. Over a bank it stood 50 um away, and a timing
# view cannot hold that wire.
set bank_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    incr bank_count
  }
}
set bank_width [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getWidth]) / $dbu}]
set pairs_per_row [expr {($bank_count / 2 + 1) / 2}]
set first_bank [expr {$core_ux - $pairs_per_row * (2 * $bank_width + $::env(BANK_CHANNEL))}]
set control_high [expr {$first_bank - $::env(MACRO_ROWS_HALO_X)}]
set_io_pin_constraint -pin_names {axil_*} -region [format "top:%.3f-%.3f" $core_lx $control_high]

# scan along the rest of the north edge
set_io_pin_constraint -pin_names {scan_*} -region [format "top:%.3f-%.3f" $control_high $core_ux]

# clocks and resets together at the middle of the south edge
set_io_pin_constraint -pin_names {clk clk_ctrl rst_core_n rst_ctrl_n} -group \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 5.0}] [expr {$middle + 5.0}]]
