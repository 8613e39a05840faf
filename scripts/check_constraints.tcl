# Constraint check

# Count the scan inputs left open until the chains are stitched
set open_scan_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "$::env(SCAN_FLOP_MASTER)*" [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_scan_inputs }
}

# Stop on any gap in the constraints
# Until the chains are stitched after detailed placement, every scan input is open and shows as an
# unconstrained end. Those are let pass when they are exactly the open ones, and the
# stitching links them.
with_output_to_variable findings { check_setup -verbose }
set gaps {}
set scan_inputs 0
foreach line [split $findings "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
  if {[string match "*/SI" $line]} {
    incr scan_inputs
    continue
  }
  lappend gaps $line
}
if {[llength $gaps] || $scan_inputs != $open_scan_inputs} {
  puts $findings
  error "check_setup found gaps in the constraints ($scan_inputs scan inputs listed, $open_scan_inputs open)"
}
puts "Constraint check: every endpoint is timed but the $open_scan_inputs open scan inputs"
