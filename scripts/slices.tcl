# Bit slices
source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands 24
set pixel_bits 10

# Sliced registers by stage, west to east
# Each group names its registers and how an index maps to a port bit: a pixel of the
# newest column or the window (lane from the column's parity), a tap (lane from the
# output pixel), or a column or row sum (bit of the sum).
set stages {
  S5 {
    {column {^u_window\.s5_column_pixel\[(\d+)\]}}
    {column {^u_window\.s5_window_pixel\[(\d+)\]}}
  }
  S6 {{tap {^u_window\.s6_tap_pixel\[(\d+)\]}}}
  S7 {{tap {^u_window\.s7_tap_pixel\[(\d+)\]}}}
  S8 {
    {tap {^u_window\.s8_tap_pixel\[(\d+)\]}}
    {column_sum {^u_tensor\.s8_cs_word\[(\d+)\]}}
    {column_sum {^u_tensor\.s8_stored_sum\[(\d+)\]}}
    {column_sum {^u_tensor\.s8_sum\[(\d+)\]}}
  }
  S9 {
    {tap {^u_window\.s9_tap_pixel\[(\d+)\]}}
    {column_sum {^u_tensor\.g_write_back\[\d+\]\.g_half\[\d+\]\.held_sum\[(\d+)\]}}
    {column_sum {^u_tensor\.s9_delay\[(\d+)\]}}
    {row_sum {^u_tensor\.s9_s(?:xx|yy|xy)\[(\d+)\]}}
  }
  S10 {{tap {^u_window\.taps\[(\d+)\]}}}
  S11 {{tap {^u_interp\.s11_taps\[(\d+)\]}}}
  S12 {{tap {^u_interp\.s12_taps\[(\d+)\]}}}
  S13 {{tap {^u_interp\.s13_taps\[(\d+)\]}}}
  S14 {{tap {^u_interp\.s14_taps\[(\d+)\]}}}
  S15 {{tap {^u_interp\.s15_taps\[(\d+)\]}}}
  S16 {{tap {^u_interp\.s16_taps\[(\d+)\]}}}
  S17 {{tap {^u_interp\.s17_taps\[(\d+)\]}}}
}

# Find the registers by name
# Names keep the RTL's flat bit index, with the brackets escaped in the database.
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {stage groups} $stages {
    foreach group $groups {
      lassign $group kind pattern
      if {[regexp $pattern $name -> index]} {
        dict lappend found $stage [list $inst $kind $index]
      }
    }
  }
}

# Take the lane widths from the netlist
# A tap vector holds both output pixels, and a column sum holds three fields (xx, yy, xy).
set last_tap -1
set last_sum -1
foreach item [dict get $found S6] {
  set last_tap [expr {max($last_tap, [lindex $item 2])}]
}
foreach item [dict get $found S8] {
  if {[string match "u_tensor.s8_sum*" [string map {\\ {}} [[lindex $item 0] getName]]]} {
    set last_sum [expr {max($last_sum, [lindex $item 2])}]
  }
}
set tap_lane [expr {($last_tap + 1) / 2}]
set column_field [expr {($last_sum + 1) / 3}]
if {$tap_lane < $pixel_bits || $column_field < 1} { error "slices: no tap or column-sum registers found" }

# Return the band of a register bit
proc slice_band {kind index} {
  upvar pixel_bits pixel_bits tap_lane tap_lane column_field column_field bands bands
  switch $kind {
    column { set band [expr {$pixel_bits * (($index / $pixel_bits) % 2) + $index % $pixel_bits}] }
    tap { set band [expr {$pixel_bits * ($index / $tap_lane) + $index % $pixel_bits}] }
    column_sum { set band [expr {$index % $column_field}] }
    row_sum { set band $index }
  }
  return [expr {min($band, $bands - 1)}]
}

# Sort the registers into bands and stages, keeping their global placement
set members {}
set stage_width {}
set count 0
foreach {stage groups} $stages {
  if {![dict exists $found $stage]} { error "slices: no registers of stage $stage" }
  set widest 0.0
  foreach item [dict get $found $stage] {
    lassign $item inst kind index
    set band [slice_band $kind $index]
    lassign [$inst getLocation] x y
    dict lappend members $band,$stage [list $inst $x $y]
    incr count
  }
  for {set band 0} {$band < $bands} {incr band} {
    set width 0.0
    if {[dict exists $members $band,$stage]} {
      foreach member [dict get $members $band,$stage] {
        set width [expr {$width + double([[[lindex $member 0] getMaster] getWidth]) / $dbu}]
      }
    }
    set widest [expr {max($widest, $width)}]
  }
  dict set stage_width $stage $widest
}

# Span the bands from the SRAM row (line buffer and column sums) to the kernel tables
set west 0.0
set east 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[regexp {u_linebuf\.u_lb\d|u_tensor\.u_cs} $name]} {
    set west [expr {max($west, double([$box xMax]) / $dbu)}]
  } elseif {[regexp {u_ktable\.u_kt\d} $name]} {
    set east [expr {min($east, double([$box xMin]) / $dbu)}]
  }
}

# Keep to the rows between them, which end short of the macros' halos
set row_west 1e9
set row_east 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {$x0 >= $west && $x1 <= $east} {
    set row_west [expr {min($row_west, $x0)}]
    set row_east [expr {max($row_east, $x1)}]
  }
}
set west $row_west
set east $row_east
set span [expr {$east - $west}]

# Size the bands from the register count
# Each band gets as many rows as keep the registers of its fullest stages at the fill
# SLICE_FILL of the rows' length; the rest of each row is left to the logic between them.
set fill $::env(SLICE_FILL)
set total_width 0.0
foreach {stage width} $stage_width { set total_width [expr {$total_width + $width}] }
set rows [expr {int(ceil($total_width / ($fill * $span)))}]
lassign [core_box] xl yl xh yh
set mid [expr {($yl + $yh) / 2}]
set bottom [expr {$yl + [snap [expr {$mid - $bands * $rows * $::row_height / 2 - $yl}] $::row_height]}]
puts [format "Slices: %d registers in %d bands of %d rows, x %.2f to %.2f um, y %.2f to %.2f um" \
  $count $bands $rows $west $east $bottom [expr {$bottom + $bands * $rows * $::row_height}]]

# Collect the rows of the bands and the fixed cells in them
set band_rows {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {double([$box yMin]) / $dbu}]
  if {$y < $bottom - 1e-3 || $y > $bottom + $bands * $rows * $::row_height - 1e-3} continue
  dict lappend band_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[dict exists $band_rows [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Return the legal free site nearest to a wanted x, in the wanted row or the next rows of
# the band, as {x y} in database units
proc free_site {row_ys want width} {
  upvar band_rows band_rows taken taken
  foreach row_y $row_ys {
    lassign [lindex [dict get $band_rows $row_y] 0] origin - - site
    set near [expr {$origin + round(double($want - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set x [expr {$near + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      set fits 0
      foreach segment [dict get $band_rows $row_y] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site == 0} { set fits 1 }
      }
      if {!$fits} continue
      if {[dict exists $taken $row_y]} {
        foreach interval [dict get $taken $row_y] {
          lassign $interval x0 x1
          if {$x < $x1 && $x0 < $x + $width} { set fits 0; break }
        }
      }
      if {$fits} { return [list $x $row_y] }
    }
  }
  error "slices: no free site near x = $want in the rows at y = $row_ys"
}

# Return the orientation of the row at a given y
proc row_orient {row_y} {
  upvar band_rows band_rows
  return [lindex [dict get $band_rows $row_y] 0 2]
}

# Place each band
# A stage takes a share of the span in proportion to its fullest band. Within the band
# the stage's registers stand in columns of the band's rows, ordered west to east and
# south to north as global placement had them. SLICE_GROUP columns stand side by side, so
# that the logic between them finds gaps wider than a cell.
set group $::env(SLICE_GROUP)
set register_width 0.0
foreach item [dict get $found S6] {
  set register_width [expr {max($register_width, double([[[lindex $item 0] getMaster] getWidth]) / $dbu)}]
}
set sites [open $::env(SLICE_SITES) w]
puts $sites "# generated by scripts/slices.tcl: sliced register sites, um"
puts $sites "instance\tx\ty\tband"
set row_origin [expr {round($bottom * $dbu)}]
set row_pitch [expr {round($::row_height * $dbu)}]
for {set band 0} {$band < $bands} {incr band} {
  set x0 $west
  foreach {stage width} $stage_width {
    set share [expr {$span * $width / $total_width}]
    if {[dict exists $members $band,$stage]} {
      set items [lsort -integer -index 1 [dict get $members $band,$stage]]
      set columns [expr {(([llength $items]) + $rows - 1) / $rows}]
      set groups [expr {($columns + $group - 1) / $group}]
      for {set column 0} {$column < $columns} {incr column} {
        set chunk [lsort -integer -index 2 [lrange $items [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
        set members_here [expr {min($group, $columns - $group * ($column / $group))}]
        set centre [expr {$x0 + ($column / $group + 0.5) * $share / $groups
          + ($column % $group - ($members_here - 1) / 2.0) * $register_width}]
        set slot 0
        foreach item $chunk {
          set inst [lindex $item 0]
          set row [expr {int(($slot + 0.5) * $rows / [llength $chunk])}]
          set order {}
          for {set other 0} {$other < $rows} {incr other} {
            lappend order [list [expr {abs($other - $row)}] $other]
          }
          set row_ys {}
          foreach pair [lsort -integer -index 0 $order] {
            lappend row_ys [expr {$row_origin + ($band * $rows + [lindex $pair 1]) * $row_pitch}]
          }
          set width [[$inst getMaster] getWidth]
          lassign [free_site $row_ys [expr {round($centre * $dbu - $width / 2)}] $width] x row_y
          $inst setOrient [row_orient $row_y]
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $x [expr {$x + $width}]]
          puts $sites [format "%s\t%.3f\t%.3f\t%d" [string map {\\ {}} [$inst getName]] \
            [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] $band]
          incr slot
        }
      }
    }
    set x0 [expr {$x0 + $share}]
  }
}
close $sites

# Place the other cells again around the fixed registers
# The first placement did not know the slice sites. Refined from it incrementally, the
# classifier stayed about 100 um west of the row sums and kernel tables that it joins, and the
# patch in the south band (runs/r4-unit-regions.rst); placed anew, every unit finds the slices.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "Slices: $count registers fixed, sites in $::env(SLICE_SITES)"
