# Parasitics of the routed layout as sign-off extracts them

# Write the layout, extract it in a session of the open extractor, and read the result
# into both corners. The kit has one set of rules, so both corners take the same file.
proc read_routed_rc {name} {
  set ::env(RC_DEF) $::env(RESULTS_DIR)/$name.def
  set ::env(RC_SPEF) $::env(RESULTS_DIR)/$name.spef
  set ::env(RC_UNITS_LIB) [lindex $::env(FAST_LIB_FILES) 0]
  write_def $::env(RC_DEF)
  exec $::env(RC_EXTRACTOR) -threads $::env(NUM_CORES) -exit \
    [file join $::env(PROJECT_ROOT) scripts extract_rc.tcl] > $::env(LOG_DIR)/$name.rc.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RC_SPEF)
  }
}
