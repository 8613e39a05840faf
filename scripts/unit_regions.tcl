# Placement regions for the classifier and the patch
#
# Both are pipelines whose inputs and outputs lie east, in the slices and at the kernel tables,
# and whose logic no slice holds. Left free, global placement put the classifier above u_lb0 to
# u_lb2, about 100 um west of both its ends (runs/r4-unit-regions.rst). Each gets a region in the
# band north or south of the SRAM row, from u_lb3 to past u_cs, that holds its registers and the
# logic of their input cones during global placement. The regions are lifted after it
# (post_global_place.tcl), so that repair, the tree and legalization stay free.
source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers of each unit, by name
# Classifier: the stages after the row sums up to the kernel-table entry.
# Patch: the stages from the newest column's flags to the patched mean, not the sliced pixels.
set unit_registers {
  classifier {^u_tensor\.s1[0-3]_|^u_ktable\.s14_entry}
  patch {^u_window\.s[5-8]_(half_|group_|high_|low_|mean|scale|patch|position|column_flag)}
}

# Pins that carry no data
set ::unit_region_skipped_pins {CLK SE SI}

# Return the combinational cells of the input cones of a set of registers, up to other registers
proc input_cone {registers} {
  set cone [dict create]
  set seen [dict create]
  set stack {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $::unit_region_skipped_pins} {
        lappend stack [$iterm getNet]
      }
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {[dict exists $cone [$driver getName]]} continue
      dict set cone [$driver getName] $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend stack [$input getNet] }
      }
    }
  }
  return [dict values $cone]
}

# Boxes: north and south of the SRAM row, from u_lb3's west edge to past u_cs
# The east end leaves the width of a macro gap beyond u_cs for the interpolator.
set west [[[find_macro fakeram_256x128 u_lb3] getBBox] xMin]
set sums [[find_macro fakeram_256x128 u_cs] getBBox]
set east [expr {[$sums xMax] + round(10.8 * $dbu)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
set boxes [dict create \
  classifier [list $west [expr {[$sums yMax] + $halo}] $east [$core yMax]] \
  patch [list $west [$core yMin] $east [expr {[$sums yMin] - $halo}]]]

foreach {unit pattern} $unit_registers {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend registers $inst }
  }
  if {![llength $registers]} { error "Regions: no register of $unit matches $pattern" }
  set cells [concat $registers [input_cone $registers]]
  set region [odb::dbRegion_create $block "region_$unit"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $unit]
  set group [odb::dbGroup_create $region "group_$unit"]
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [dict get $boxes $unit] x0 y0 x1 y1
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  puts [format "Regions: %s, %d registers and %d cells (%.0f um2) in %.2f %.2f %.2f %.2f (%.0f um2, %.0f%%)" \
    $unit [llength $registers] [llength $cells] $area \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] $box_area [expr {100 * $area / $box_area}]]
}
