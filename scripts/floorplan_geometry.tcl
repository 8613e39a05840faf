# Floorplan geometry

# Return the core as {xl yl xh yh} in um
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

# Return the die as {xl yl xh yh} in um
proc die_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# Return a master's {width height} in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "master $name is not loaded" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the one macro of a master that holds a given level in its name
proc find_macro {master level} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])[string map {. \\.} $level](\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named like $level, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap a value down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Row height of the kit
set ::row_height 0.27

# Return the stream pin pitch
# It is whole rows, at most eight, so that 24 bits fit between the kernel tables.
proc stream_pitch {} {
  lassign [core_box] xl yl xh yh
  lassign [master_size fakeram7_64x256] table_width table_height
  set free [expr {$yh - $yl - 2 * $table_height - 2 * 1.08}]
  return [expr {min(8 * $::row_height, [snap [expr {$free / 24.0}] $::row_height])}]
}
