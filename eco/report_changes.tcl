# Timing of the changed registers

# Read both corners, the changed database and its parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Find the D pins that the edits moved
set edit_file [open $::env(ECO_EDITS)]
set edits [split [string trim [read $edit_file]] "\n"]
close $edit_file
set renamed {}
foreach edit $edits {
  lassign [split $edit "\t"] kind inst new_name
  if {$kind eq "rename"} { dict set renamed $inst $new_name }
}
# On the release (ECO_BEFORE=1) the renamed spare flops still bear their spare names.
set before [expr {[info exists ::env(ECO_BEFORE)] && $::env(ECO_BEFORE)}]
set ends {}
foreach edit $edits {
  lassign [split $edit "\t"] kind inst pin
  if {$kind ne "connect" || $pin ne "D"} continue
  if {!$before && [dict exists $renamed $inst]} { set inst [dict get $renamed $inst] }
  lappend ends [get_pins -of_objects [get_cells $inst] -filter "name == D"]
}

# Return the worst slack of the paths to a pin, or none where a tie holds it
proc end_slack {end check corner} {
  set paths [find_timing_paths -to $end -path_delay $check -corner $corner]
  if {![llength $paths]} { return none }
  return [format "%7.1f" [get_property [lindex $paths 0] slack]]
}

# Report setup at the slow corner and hold at the fast one for each
set label [expr {$before ? "release" : "changed"}]
foreach end $ends {
  set name [get_full_name $end]
  puts [format "%s %-40s setup %7s ps  hold %7s ps" $label $name [end_slack $end max slow] [end_slack $end min fast]]
  if {[end_slack $end max slow] ne "none"} {
    report_checks -to $end -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  }
}

# Trace named ends at the fast corner, arc by arc
foreach name [expr {[info exists ::env(ECO_TRACE_ENDS)] ? $::env(ECO_TRACE_ENDS) : {}}] {
  set pin [get_pins $name]
  puts [format "traced %s hold %s ps" $name [end_slack $pin min fast]]
  report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded \
    -fields {cap slew input_pin net} -digits 2
}
