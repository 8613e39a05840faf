# Placement check

source [file join [file dirname [info script]] check_supplies.tcl]
source [file join [file dirname [info script]] check_slices.tcl]
check_placement -verbose
write_def $::env(RESULTS_DIR)/3_place.def
