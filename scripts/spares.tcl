# Spare cells
source [file join [file dirname [info script]] floorplan_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch $::env(SPARE_PITCH)
set channel_pitch $::env(SPARE_CHANNEL_PITCH)

# Find the masters
set masters {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIES)] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: master $name is not loaded" }
  dict set masters $name $master
}
lassign $::env(SPARE_TIES) tie_high tie_low
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spares: the clk port drives nothing" }
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "spares: the scan_en port drives nothing" }

# Take scan_en behind its port buffer, as the chain stitching does
set port_buffer [$scan_enable getITerms]
if {[llength $port_buffer] != 1 || ![string match "BUF*" [[[[lindex $port_buffer 0] getInst] getMaster] getName]]} {
  error "spares: scan_en drives [llength $port_buffer] pins, not its port buffer alone"
}
set scan_enable [[[[lindex $port_buffer 0] getInst] findITerm Y] getNet]

# Collect the row segments and the fixed cells in them
set rows {}
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Return the row point nearest to {x y} in um, as {distance x y} in database units
# Rows stop short of the macro halos, so a point over a macro moves to the row area next to it.
proc nearest_row_point {x y} {
  upvar rows rows row_ys row_ys dbu dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best [list 1e30 0 0]
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= [lindex $best 0]} continue
    foreach segment [dict get $rows $row_y] {
      lassign $segment x0 x1
      set near [expr {min(max($x, $x0), $x1)}]
      set distance [expr {$dy + abs($near - $x)}]
      if {$distance < [lindex $best 0]} { set best [list $distance $near $row_y] }
    }
  }
  return $best
}

# Return a free site for a cell of a given width near x in a row, in database units, or {}
proc free_site {row_y want width {steps 400}} {
  upvar rows rows taken taken
  if {![dict exists $rows $row_y]} { return {} }
  lassign [lindex [dict get $rows $row_y] 0] origin - - site
  set near [expr {$origin + round(double($want - $origin) / $site) * $site}]
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$near + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    set fits 0
    foreach segment [dict get $rows $row_y] {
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
    if {$fits} { return $x }
  }
  return {}
}

# Find the line-buffer channels and the region east of the column-sum SRAM
set row_macros {}
set east_edge 0.0
set table_edge 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[regexp {u_linebuf\.u_lb\d|u_tensor\.u_cs} $name]} {
    lappend row_macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    set east_edge [expr {max($east_edge, double([$box xMax]) / $dbu)}]
  } elseif {[regexp {u_ktable\.u_kt\d} $name]} {
    set table_edge [expr {min($table_edge, double([$box xMin]) / $dbu)}]
  }
}
if {[llength $row_macros] < 2 || $table_edge <= $east_edge} { error "spares: SRAM row or kernel tables not found" }

# Put a column of clusters down each channel
# A channel holds rows only where it is wider than both halos.
set points {}
set row_macros [lsort -integer -index 0 $row_macros]
foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
  set open 0
  dict for {row_y segments} $rows {
    foreach segment $segments {
      if {[lindex $segment 0] >= [lindex $west 1] && [lindex $segment 1] <= [lindex $east 0]} { set open 1 }
    }
  }
  if {!$open} continue
  set x [expr {double([lindex $west 1] + [lindex $east 0]) / 2 / $dbu}]
  set y0 [expr {double(max([lindex $west 2], [lindex $east 2])) / $dbu}]
  set y1 [expr {double(min([lindex $west 3], [lindex $east 3])) / $dbu}]
  set count [expr {int(ceil(($y1 - $y0) / $channel_pitch))}]
  for {set k 0} {$k < $count} {incr k} {
    lappend points [list $x [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $count}] channel]
  }
}
set channel_clusters [llength $points]

# Lay the diagonal lattice over the core, and the full grid east of the column-sum SRAM
# Every second point of a square grid of the pitch leaves each point of open row area within
# one pitch (Manhattan) of a cluster, at half the clusters of the full grid.
# The lattice runs from edge to edge of the core, at the pitch or the nearest below that fits.
lassign [core_box] xl yl xh yh
set columns [expr {int(ceil(($xh - $xl) / $pitch))}]
set lines [expr {int(ceil(($yh - $yl) / $pitch))}]
for {set j 0} {$j <= $lines} {incr j} {
  for {set i 0} {$i <= $columns} {incr i} {
    set x [expr {$xl + $i * ($xh - $xl) / $columns}]
    set y [expr {$yl + $j * ($yh - $yl) / $lines}]
    set dense [expr {$x > $east_edge && $x < $table_edge}]
    if {($i + $j) % 2 && !$dense} continue
    lappend points [list $x $y [expr {$dense ? "dense" : "lattice"}]]
  }
}

# Move each point onto the row area, and drop one that lies too far off it or too near another
# A point within three quarters of a pitch of a kept one adds little cover.
set sites {}
set kinds {}
foreach point $points {
  lassign $point x y kind
  lassign [nearest_row_point $x $y] distance site_x site_y
  if {$distance > $pitch * $dbu} continue
  set near 0
  foreach site $sites {
    if {abs([lindex $site 0] - $site_x) + abs([lindex $site 1] - $site_y) < 0.75 * $pitch * $dbu} { set near 1; break }
  }
  if {$near} continue
  lappend sites [list $site_x $site_y]
  dict incr kinds $kind
}

# Add a cluster at each logic cell that still lies beyond reach of every cluster
# Macro corners and the rows beside them leave gaps that the lattice does not see.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set covered 0
  foreach site $sites {
    if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $reach} { set covered 1; break }
  }
  if {$covered} continue
  lassign [nearest_row_point [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] distance site_x site_y
  lappend sites [list $site_x $site_y]
  dict incr kinds gap
}

# Return a new net of the spares
proc spare_net {name} {
  upvar block block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Build and place each cluster
# The cells fill two rows across the site, clear of fixed cells such as slice registers and taps,
# and stay there: detailed placement legalizes the logic around them, so a cluster keeps its width.
set count 0
set area 0.0
set cluster 0
set cells [concat $::env(SPARE_CELLS) $tie_high $tie_low]
set cluster_width 0
foreach name $cells { incr cluster_width [[dict get $masters $name] getWidth] }
set queue $sites
set pass 0
set laid {}
while {[llength $queue]} {
  set site [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lassign $site centre row_y
  set row_pair [list $row_y]
  set row_index [lsearch -exact $row_ys $row_y]
  foreach other [list [lindex $row_ys [expr {$row_index + 1}]] [lindex $row_ys [expr {$row_index - 1}]]] {
    if {$other eq "" || [llength $row_pair] == 2} continue
    foreach segment [dict get $rows $other] {
      lassign $segment x0 x1
      if {$x0 <= $centre - $cluster_width / 2 && $centre + $cluster_width / 2 <= $x1} { lappend row_pair $other; break }
    }
  }
  set cursor [dict create]
  foreach row $row_pair { dict set cursor $row [expr {$centre - $cluster_width / 4}] }
  set placed {}
  set slot 0
  foreach name $cells {
    set master [dict get $masters $name]
    set width [$master getWidth]
    # Keep the cluster compact: near its centre in its two rows, then in rows further out,
    # and only then further along its own rows, where the slices crowd them
    set x ""
    foreach steps [list $::env(SPARE_NEAR_SITES) 400] {
      foreach turn {0 1} {
        set row [lindex $row_pair [expr {($slot + $turn) % [llength $row_pair]}]]
        set x [free_site $row [dict get $cursor $row] $width $steps]
        if {$x ne ""} break
      }
      if {$x ne ""} break
      foreach offset {2 -2 3 -3 4 -4 5 -5 6 -6} {
        set index [expr {$row_index + $offset}]
        if {$index < 0} continue
        set other [lindex $row_ys $index]
        if {$other eq ""} continue
        set x [free_site $other $centre $width $steps]
        if {$x ne ""} {
          set row $other
          break
        }
      }
      if {$x ne ""} break
    }
    if {$x eq ""} { error "spares: no room for cluster $cluster near [expr {double($centre) / $dbu}] um" }
    set base [regsub {_ASAP7.*$} $name {}]
    set inst [odb::dbInst_create $block $master "${prefix}${cluster}_$base"]
    $inst setOrient [lindex [dict get $rows $row] 0 2]
    $inst setLocation $x $row
    $inst setPlacementStatus FIRM
    dict lappend taken $row [list $x [expr {$x + $width}]]
    dict set cursor $row [expr {$x + $width}]
    dict set placed $name $inst
    set area [expr {$area + double($width) * [$master getHeight] / $dbu / $dbu}]
    incr slot
  }

  # Tie the inputs
  # NOR2 inputs go high, so that its series PMOS stack is off and leaks least; the rest go low.
  # The flop's scan enable joins scan_en and its scan input is left for the chain stitching, so
  # that a register that an ECO puts on it is scan-tested.
  set high [spare_net "${prefix}${cluster}_high"]
  set low [spare_net "${prefix}${cluster}_low"]
  [[dict get $placed $tie_high] findITerm H] connect $high
  [[dict get $placed $tie_low] findITerm L] connect $low
  dict for {name inst} $placed {
    if {$name in [list $tie_high $tie_low]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[[$inst getMaster] isSequential] && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {[[$inst getMaster] isSequential] && $pin eq "SI"} {
        continue
      } elseif {[string match "NOR*" $name]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    incr count
  }

  # Keep repair off the gates and ties, not off the flop
  # A flop under dont-touch stops the tree builder, and this one must join the tree.
  dict for {name inst} $placed {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  # Keep the four bounds of the cluster's cells, as the spare check measures reach
  set bounds {-1e30 -1e30 -1e30 -1e30}
  dict for {name inst} $placed {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set bounds [lmap bound $bounds sx {1 1 -1 -1} sy {1 -1 1 -1} {expr {max($bound, -$sx * $x - $sy * $y)}}]
  }
  lappend laid $bounds
  incr cluster

  # Once every cluster is laid, add one at each logic cell that the laid cells leave beyond reach
  # A cluster in rows crowded by the slices can spread over 10 um, which the sites alone do not show.
  if {![llength $queue] && $pass < 2} {
    incr pass
    set laid_reach [expr {$::env(SPARE_LAID_REACH) * $dbu}]
    set added {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
      if {[string match "${prefix}*" [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set covered 0
      foreach bounds [concat $laid $added] {
        lassign $bounds a b c d
        if {max($x + $y + $a, $x - $y + $b, -$x + $y + $c, -$x - $y + $d) <= $laid_reach} { set covered 1; break }
      }
      if {$covered} continue
      lassign [nearest_row_point [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] distance site_x site_y
      lappend queue [list $site_x $site_y]
      lappend added [list [expr {-$site_x - $site_y}] [expr {-$site_x + $site_y}] [expr {$site_x - $site_y}] [expr {$site_x + $site_y}]]
      dict incr kinds gap
    }
  }
}
foreach kind {channel dense gap} {
  if {![dict exists $kinds $kind]} { dict set kinds $kind 0 }
}
puts [format "Spares: %d cells in %d clusters (%d in channels, %d east of the column sums, %d in gaps), %.1f um2 with ties" \
  $count $cluster [dict get $kinds channel] [dict get $kinds dense] [dict get $kinds gap] $area]
