# Placed timing at the slow corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
puts "Mode [file rootname [file tail $::env(TIMING_SDC)]], slow corner, ideal clock, placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_design_area

# Count placed cells
set cells 0
set flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[$master isSequential]} { incr flops }
  if {[string match "*_SL" [$master getName]]} { incr slvt }
}
puts "placed_cells $cells"
puts "sequential_cells $flops"
puts [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
