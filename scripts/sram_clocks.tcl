# SRAM clocks ahead of the register tree

# Return the clock arrival at a pin, midway between early and late, in a scene
proc clock_arrival {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
estimate_parasitics -placement

# Measure each SRAM clock as the tree builder balanced it
set balanced {}
foreach name $::sram_clock_pins {
  dict set balanced $name [clock_arrival [get_pins "$name/clk"]]
}

# Take the lead chains out
# Each chain's first cell sits where the tree builder tapped the tree, so the SRAM buffer's
# input takes its place on the same net.
if {![llength $::sram_lead_cells]} { error "SRAM clocks: no lead chains to remove" }
unset_dont_touch [get_cells [concat $::sram_clock_cells $::sram_lead_cells]]
unset_dont_touch [get_nets $::sram_clock_nets]
remove_buffers {*}[get_cells $::sram_lead_cells]
foreach name $::sram_lead_cells {
  if {[$block findInst $name] ne "NULL"} { error "SRAM clocks: lead buffer $name is still there" }
}
estimate_parasitics -placement

# Report each SRAM against the registers that launch into it
# Stop when a chain's delay misses SRAM_CLOCK_LEAD by more than 10 ps: SRAM_LEAD_STAGES
# then no longer suits the library.
foreach name $::sram_clock_pins {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0} continue
    set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$register eq "NULL" || [[$register getMaster] isBlock]} continue
    if {[[$register getMaster] isSequential]} { dict set launch [get_full_name $start] $start }
  }
  if {![dict size $launch]} { error "no registers launch into $name" }

  set removed [expr {[dict get $balanced $name] - [clock_arrival [get_pins "$name/clk"]]}]
  if {abs($removed - $lead) > 10} {
    error [format "SRAM clocks: the chain of %s took %.1f ps, against %s ps" $name $removed $lead]
  }
  foreach scene {slow fast} {
    set sum 0.0
    dict for {pin_name pin} $launch { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
    set registers [expr {$sum / [dict size $launch]}]
    set arrival [clock_arrival [get_pins "$name/clk"] $scene]
    puts [format "SRAM clocks: %-24s %-4s at %6.1f ps, registers at %6.1f ps (%d), lead %5.1f ps" \
      $name $scene $arrival $registers [dict size $launch] [expr {$registers - $arrival}]]
  }
}
