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

# Aim data ends further than scan links
# Sign-off's extraction read a register-to-register hold path across two clock branches 3.7 ps
# under the router's (run S9), while the scan links, ordered by the tree, read alike. Aimed at
# 12 ps everywhere, the repair padded 86 more scan links (run H12), so these stay out of it.
set scan_inputs [get_pins */SI]
set_false_path -hold -to $scan_inputs
log_cmd repair_routed_timing -hold_margin $::env(ECO_DATA_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0]
unset_path_exceptions -hold -to $scan_inputs
source [file join [file dirname [info script]] .. scripts report_corners.tcl]
