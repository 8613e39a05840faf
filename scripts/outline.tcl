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

# Solve (aspect * H - 2m) (H - 2m) = area / utilization for the die height H
# The cell area is the one frozen with the outline, not this netlist's.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($::env(FROZEN_CELL_AREA) + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Round the core to whole row pairs, so that both rails end alike
set row_pair [expr {2 * 0.27}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: frozen cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $::env(FROZEN_CELL_AREA) $macro_area $die_width $die_height]
puts [format "Outline: this netlist's cells %.1f um2, starting utilization %.1f%%" \
  $cell_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
