source [file join [file dirname [info script]] handoff_common.tcl]

read_libraries $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF_FOLDER)/$corner.spef
read_sdc $::env(HANDOFF_SDC)

# The router times the inputs of a gate that share one net as switching together, and a top's timer
# times them one at a time, so the hook turns that off. Without it the view's input checks came out
# up to 16.5 ps tighter than flat timing.
source $::env(TIMING_VIEW_TCL)

write_timing_model -library_name amu_$::env(HANDOFF_REVISION)_$corner -cell_name amu $::env(HANDOFF_LIBERTY)
