# Supply check

# Stop on an unconnected supply pin
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
}

global_connect
check_supply_pins

# Stop on a supply net in pieces
# Before placement only the grid and the macros count.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}[expr {$unplaced ? "-floorplanning" : ""}]
}
puts "Supply check: every supply pin is connected, and VDD and VSS are each one grid"
