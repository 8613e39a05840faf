# Final timing at both corners

# Read the extracted parasitics into each corner
# The stock report reads them once, which leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] report_corners.tcl]
