# Macro check

# Stop on an illegal macro
# The kernel and PDAF tables have pins 48 to 96 nm apart, which only a vertical edge can reach.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    puts "Macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name lies outside the core"
    incr faults
  }
  if {$master in {fakeram7_64x256 fakeram7_128x64} && [$inst getOrient] ni {R0 MY}} {
    puts "Macro $name ($master) is turned to [$inst getOrient]; only R0 and MY keep its pins reachable"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
if {$faults} { error "$faults macro placement faults" }
puts "Macro check: [llength $macros] macros fixed inside the core, apart, with legal orientations"
