set out $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_ODB)

# abstract
# Every layer that the block uses is closed over the whole die, and the pins stay open at the edge.
write_abstract_lef -bloat_occupied_layers $out/amu.lef

# netlists
# Fill, decap and tap cells carry no signal, so they stand only in the netlist with supplies.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/amu.v
write_verilog -include_pwr_gnd $out/amu_pg.v
