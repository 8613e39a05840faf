# Hold terms at the fast corner

# Read the libraries of each corner
# TERMS_CORNERS is "fast" for a session of one corner, as sign-off reads it, or "slow fast" as the flow does.
set corners $::env(TERMS_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
} else {
  foreach lib $::env(FAST_LIBS) { read_liberty $lib }
}
read_db $::env(TERMS_ODB)
set ::clock_tree_built 1
read_sdc $::env(TERMS_SDC)
set_propagated_clock [all_clocks]

# Annotate the wires
# TERMS_SPEF names a parasitics file for every corner, or "extract" for an extraction in this session.
if {$::env(TERMS_SPEF) eq "extract"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(TERMS_EXTRACT_ARGS)
} elseif {[llength $corners] > 1} {
  foreach corner $corners { read_spef -corner $corner $::env(TERMS_SPEF) }
} else {
  read_spef $::env(TERMS_SPEF)
}

# Report the worst path to each listed end
set ends {}
set list [open $::env(TERMS_ENDS)]
foreach line [split [read $list] \n] {
  if {$line ne ""} { lappend ends [get_pins $line] }
}
close $list
puts "ends [llength $ends]"
set corner_args {}
if {[llength $corners] > 1} { set corner_args [list -corner fast] }
report_checks -path_delay min -to $ends -group_path_count [llength $ends] -endpoint_path_count 1 \
  {*}$corner_args -format json -fields {slew cap} > $::env(TERMS_JSON)
