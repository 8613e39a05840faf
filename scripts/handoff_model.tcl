# Timing model of one corner

# Load the corner alone
# With both corners in one session, the fast model takes the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Write the model
set corner $::env(HANDOFF_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_RAW_LIBERTY)

# Measure leakage, in pW as the model counts it
with_output_to_variable report { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $report -> leakage]} { error "no total leakage in the power report" }
set leakage [expr {$leakage * 1e12}]

# Measure the outline, in um2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

# Give the cell its outline as area, and its leakage
# The model gives the standard cells' area; a parent places the whole outline.
set text [read [set channel [open $::env(HANDOFF_RAW_LIBERTY)]]][close $channel]
set pattern "(\n\\s*cell \\(\"$design\"\\) \\{\n(\\s*))area : \[0-9.eE+-\]+;"
set replacement "\\1area : [format %.4f $outline];\n\\2cell_leakage_power : [format %.2f $leakage];"
if {![regsub $pattern $text $replacement text]} {
  error "no area of cell $design in $::env(HANDOFF_RAW_LIBERTY)"
}
set channel [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $channel $text
close $channel
puts [format "model %s: area %.2f um2 (outline), leakage %.4f mW" $corner $outline [expr {$leakage * 1e-9}]]
puts "wrote $::env(HANDOFF_LIBERTY)"
