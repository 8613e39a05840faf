# Timing at each corner

# Print the worst setup and hold slack and their totals of each corner, in ps
foreach scene [sta::scenes] {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "corner %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" [$scene name] \
    [expr {min(0.0, $setup)}] $setup_total [expr {min(0.0, $hold)}] $hold_total]
  puts [format "corner %-5s worst setup slack %7.1f  worst hold slack %7.1f" [$scene name] $setup $hold]
}

# Give the register clock spread at SS
source [file join [file dirname [info script]] clock_spread.tcl]
report_clock_spread stage

# Show the worst paths of each kind
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
