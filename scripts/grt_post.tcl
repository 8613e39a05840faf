# After global route

# Repair on global routes
# The flow's own repair at this stage is skipped, so that hold repair takes the same
# arguments here as after the clock tree.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_congestion.tcl]
source [file join [file dirname [info script]] report_corners.tcl]
