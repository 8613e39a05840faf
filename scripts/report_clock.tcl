# Routed clock tree at both corners

# Read both corners, the routed database and its parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}

# Count the placed cells, and the tree's buffers and gates
# Fill, decap and tap cells do not count. Hold buffers keep the name that repair gives them.
set block [ord::get_db_block]
set cells 0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match "hold*" [$inst getName]]} { incr hold }
}
set buffers 0
set gates 0
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} continue
    if {[string match "BUF*" $master] || [string match "INV*" $master]} {
      incr buffers
    } elseif {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "cells placed $cells, hold buffers $hold, clock buffers $buffers, clock gates $gates"

# Return the late and early clock arrival at a pin in a corner, in ps
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  return [list $late $early]
}

# Measure insertion delay and skew at the registers, and the SRAM clocks against them
set registers {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  if {[$master isBlock]} {
    lappend srams $pin
  } elseif {![string match "ICG*" [$master getName]]} {
    lappend registers $pin
  }
}
foreach corner {slow fast} {
  set late {}
  set early {}
  foreach pin $registers {
    set times [arrival $pin $corner]
    if {![llength $times]} continue
    lappend late [lindex $times 0]
    lappend early [lindex $times 1]
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "insertion %s: registers %d, late %.1f to %.1f ps, mean %.1f ps" $corner [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean]
  puts [format "skew %s: %.1f ps late, %.1f ps late to early" $corner \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  foreach pin $srams {
    puts [format "sram %s %s: %.1f ps, %.1f ps ahead of the register mean" $corner [get_full_name $pin] \
      [lindex [arrival $pin $corner] 0] [expr {$mean - [lindex [arrival $pin $corner] 0]}]]
  }
}

# Report the skew between registers joined by a path
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
