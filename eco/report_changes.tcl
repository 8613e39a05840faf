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
set ends {}
foreach edit $edits {
  lassign [split $edit "\t"] kind inst pin
  if {$kind ne "connect" || $pin ne "D"} continue
  if {[dict exists $renamed $inst]} { set inst [dict get $renamed $inst] }
  lappend ends [get_pins -of_objects [get_cells $inst] -filter "name == D"]
}

# Report setup at the slow corner and hold at the fast one for each
foreach end $ends {
  set name [get_full_name $end]
  set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -corner fast] 0] slack]
  puts [format "changed %-40s setup %7.1f ps  hold %7.1f ps" $name $setup $hold]
  report_checks -to $end -path_delay max -corner slow -fields {fanout cap slew} -digits 1
}
