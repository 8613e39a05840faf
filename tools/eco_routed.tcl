# Repair of the routed layout

# Keep the database as detailed routing left it
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Mend setup and limits on the router's extraction
# Hold waits for the extraction below: the router's own read the 100 worst hold ends up to
# 3.8 ps better than sign-off's extractor (run H1).
log_cmd repair_routed_timing -skip_hold -setup_margin $::env(ECO_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0]

# Pad the earliest clock leaves on sign-off's extraction, and route the pads
source [file join [file dirname [info script]] .. scripts read_routed_rc.tcl]
source [file join [file dirname [info script]] .. scripts clock_spread.tcl]
source [file join [file dirname [info script]] .. scripts clock_pad.tcl]
read_routed_rc 5_2_route_hold
global_route -start_incremental
set pads [pad_early_leaves $::env(CLOCK_ROUTED_AIM) clock_pad_routed]
if {$pads} { detailed_placement }
global_route -end_incremental
if {$pads} { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0 }

# Mend hold on sign-off's extraction, routing each round's buffers
# Pad only the ends that miss: by default hold repair also pads every end that meets narrowly.
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  read_routed_rc 5_2_route_hold
  set hold [sta::time_sta_ui [sta::worst_slack_scene [lindex [lmap scene [sta::scenes] { if {[$scene name] ne "fast"} continue; set scene }] 0] min]]
  puts [format "hold round %d: worst hold at the fast corner %.1f ps, aim %s ps" $round $hold $::env(ECO_HOLD_MARGIN)]
  if {$hold >= $::env(ECO_HOLD_MARGIN) - $::env(ECO_HOLD_TOLERANCE)} break
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_missed_only -skip_cell_moves
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
}
source [file join [file dirname [info script]] .. scripts report_corners.tcl]
