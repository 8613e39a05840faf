# After the clock tree

source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] clock_spread.tcl]

# Time the ports against the tree
# The SDC counts port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_spread tree

# Put the gates of linked stages on one clock net
source [file join [file dirname [info script]] clock_groups.tcl]
group_linked_gates $::env(CLOCK_GATE_LINKS) $::env(CLOCK_GATE_REACH) $::env(CLOCK_GATE_SPREAD)
estimate_parasitics -placement
report_clock_spread grouped

# Pad the earliest leaves, before the chains are ordered
source [file join [file dirname [info script]] clock_pad.tcl]
pad_early_leaves $::env(CLOCK_SPREAD_AIM) clock_pad
estimate_parasitics -placement
report_clock_spread padded

# Order the scan chains by the tree
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
source [file join [file dirname [info script]] report_corners.tcl]
report_clock_skew
