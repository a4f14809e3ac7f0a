read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_VERILOG)]} {
  write_verilog $::env(STAGE_VERILOG)
}
