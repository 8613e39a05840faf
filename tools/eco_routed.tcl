# Repair of the routed layout

# Keep the database as detailed routing left it
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Mend the last misses on extracted parasitics and route the changes
# Hold at the fast corner moves by a few ps from global to detailed routing, so the
# flow's repair after global route can leave an input path short by a picosecond.
# Pad only the ends that miss: by default hold repair also pads every end that meets narrowly,
# which added 899 buffers for one end that missed by 0.9 ps.
log_cmd repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0]
source [file join [file dirname [info script]] .. scripts report_corners.tcl]
