# Worst setup paths of a placed database at the slow corner, as JSON

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_sdc $::env(PATHS_SDC)
# Wires as the flow estimates them, from the extraction rules
source $::env(PROJECT_ROOT)/scripts/layer_rc.tcl
estimate_parasitics -placement

report_wns
report_tns
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -fields {fanout cap slew} -format json > $::env(PATHS_JSON)
