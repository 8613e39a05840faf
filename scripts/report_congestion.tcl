# M6 over the SRAM row

# Find the SRAMs of the row and the M6 tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
set tracks [[$block findTrackGrid $layer] getGridY]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_linebuf\.u_lb\d|u_tensor\.u_cs} [$inst getName]]} { lappend srams $inst }
}

# Collect the supply shapes on M6, which take tracks over the SRAMs
set supply_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {"M6" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
      } elseif {[[$sbox getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend supply_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

# Read the M6 guides of the signal nets
set guides {}
set file [open [file join $::env(RESULTS_DIR) route.guide]]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 4] eq "M6"} { lappend guides [lrange $line 0 3] }
}
close $file

# Report the nets that cross each SRAM on M6 against the tracks left free by the supply
set ordered {}
foreach inst $srams {
  lappend ordered [list [[$inst getBBox] xMin] $inst]
}
foreach item [lsort -integer -index 0 $ordered] {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set over {}
  foreach supply $supply_boxes {
    lassign $supply x0 y0 x1 y1
    if {$x1 > [$box xMin] && $x0 < [$box xMax]} { lappend over $supply }
  }
  set free 0
  foreach y $tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    set blocked 0
    foreach supply $over {
      if {$y >= [lindex $supply 1] && $y <= [lindex $supply 3]} { set blocked 1; break }
    }
    if {!$blocked} { incr free }
  }
  set crossing 0
  foreach guide $guides {
    lassign $guide x0 y0 x1 y1
    if {$x0 <= $x && $x1 >= $x && $y1 > [$box yMin] && $y0 < [$box yMax]} { incr crossing }
  }
  puts [format "Congestion: M6 over %-24s %4d nets on %4d free tracks, %5.1f%%" [$inst getName] \
    $crossing $free [expr {100.0 * $crossing / max($free, 1)}]]
}
