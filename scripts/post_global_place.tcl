# After global placement

# Fix the sliced registers and add the spares
# The chains are stitched after detailed placement (check_placed.tcl), with the spare flops.
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] spares.tcl]
