# After global placement

# Fix the sliced registers, stitch the chains by the final places, then add the spares
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
