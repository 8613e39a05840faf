# After global placement

# Lift the placement regions of the classifier and the patch
# They hold their units only in global placement: repair, the tree and legalization stay free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  set name [$group getName]
  if {![string match group_* $name]} continue
  set insts [$group getInsts]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  puts [format "Regions: %s, %d cells centred at %.1f %.1f um, lifted" $name $count \
    [expr {$x / max($count, 1) / $dbu}] [expr {$y / max($count, 1) / $dbu}]]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  if {[string match region_* [$region getName]]} { odb::dbRegion_destroy $region }
}

# Fix the sliced registers, then stitch the chains by the final places
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
