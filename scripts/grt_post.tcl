# After global route

source [file join [file dirname [info script]] report_congestion.tcl]
source [file join [file dirname [info script]] report_corners.tcl]
