# After global placement

# Fix the sliced registers, add the spares, then stitch the chains by the final places
# The spare flops go on the chains with the others, so the spares come first.
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
