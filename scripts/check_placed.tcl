# Placement check

# Stitch the chains by the legal places, and place the port cells that stitching adds
# Stitched after global placement, the chain borders fell in the slice columns, and legalization
# then moved flops of one chain up to 1.9 um into the next chain's column (run S19).
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement
source [file join [file dirname [info script]] check_supplies.tcl]
source [file join [file dirname [info script]] check_slices.tcl]
check_placement -verbose
write_def $::env(RESULTS_DIR)/3_place.def
