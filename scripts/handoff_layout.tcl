# Abstract and netlists of the routed layout

read_db $::env(HANDOFF_ODB)

# Write the abstract
# Every layer in use is blocked over the whole block; the pins are cut out of it afterwards.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
puts "wrote $::env(HANDOFF_RAW_LEF)"

# Collect taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist with and without them
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
puts "wrote $::env(HANDOFF_PHYSICAL_NETLIST)"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "wrote $::env(HANDOFF_NETLIST) without [llength $physical] physical masters"

# List the outline and every pin shape, for the read-back of the abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }
set channel [open $::env(HANDOFF_PINS) w]
puts $channel [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set values [list [$bterm getName] [[$box getTechLayer] getName]]
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [format %.3f [expr {double($value) / $dbu}]]
      }
      puts $channel [join $values "\t"]
    }
  }
}
close $channel
puts "wrote $::env(HANDOFF_PINS)"
