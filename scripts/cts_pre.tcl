# Before the clock tree

# Estimate clock wires on M5
# The tree's wires run on the upper layers, which the platform's single value prices at
# more than twice their resistance.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock
# The tree builder would give the SRAMs a tree of their own, far ahead of the registers.
# They are hung on the register tree once it stands (scripts/sram_clocks.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "SRAM [$inst getName] has no clock" }
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins are off the clock while the tree is built"
