source [file join [file dirname [info script]] handoff_common.tcl]

read_libraries $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF_FOLDER)/$corner.spef
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name amu_$::env(HANDOFF_REVISION)_$corner -cell_name amu $::env(HANDOFF_LIBERTY)
