# After macro placement: check the macros, then give the classifier and the patch their regions
source [file join [file dirname [info script]] check_macros.tcl]
source [file join [file dirname [info script]] unit_regions.tcl]
