# After global placement

# Fix the sliced registers, then stitch the chains by the final places
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
