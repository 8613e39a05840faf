# Die and core outline

# Sum the area of standard cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the largest die of the aspect inside the slot
# The core height is rounded down to whole row pairs, so that both rails end alike and the
# die stays inside the slot.
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set row_pair [expr {2 * 0.27}]
set die_height [expr {sqrt($::env(FLOORPLAN_SLOT_AREA) / $aspect)}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_pair + 1e-9) * $row_pair}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: slot %.1f um2, die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" \
  $::env(FLOORPLAN_SLOT_AREA) $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
puts [format "Outline: cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
