# Final timing at both corners

# Read the parasitics that sign-off's extractor gives
source [file join [file dirname [info script]] read_routed_rc.tcl]
read_routed_rc 6_final_rc
source [file join [file dirname [info script]] report_corners.tcl]
