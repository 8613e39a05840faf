# Macro placement
source [file join [file dirname [info script]] floorplan_geometry.tcl]

lassign [core_box] xl yl xh yh
set mid [expr {($yl + $yh) / 2}]
lassign [master_size fakeram_256x128] buffer_width buffer_height
lassign [master_size fakeram7_64x256] table_width table_height
lassign [master_size fakeram7_128x64] flag_width flag_height
set channel $::env(LINEBUF_CHANNEL)

# Place the PDAF table
set band [expr {12 * [stream_pitch]}]
set flag_y [snap [expr {$mid - $band - 2.16 - $flag_height}] $::row_height]
place_macro -macro_name [[find_macro fakeram7_128x64 u_pdaf] getName] \
  -location [list $xl $flag_y] -orientation MY

# Place the line buffers in mirrored pairs
set x [expr {$xl + $flag_width + $::env(PDAF_GAP)}]
set buffer_y [snap [expr {$mid - $buffer_height / 2}] $::row_height]
foreach {west east} {u_lb0 u_lb1 u_lb2 u_lb3 u_lb4 u_lb5} {
  place_macro -macro_name [[find_macro fakeram_256x128 $west] getName] \
    -location [list $x $buffer_y] -orientation MY
  set x [expr {$x + $buffer_width + $channel}]
  place_macro -macro_name [[find_macro fakeram_256x128 $east] getName] \
    -location [list $x $buffer_y] -orientation R0
  set x [expr {$x + $buffer_width}]
}

# Place the kernel tables
# The north one starts a row low, because placement moves it up onto the pin tracks.
set table_x [expr {$xh - $table_width}]
place_macro -macro_name [[find_macro fakeram7_64x256 u_kt0] getName] \
  -location [list $table_x [expr {$yh - $table_height - $::row_height}]] -orientation R0
place_macro -macro_name [[find_macro fakeram7_64x256 u_kt1] getName] \
  -location [list $table_x $yl] -orientation R0

# Place the column-sum SRAM at the east end of the row, its pins east toward the tensor
# It stands upright like the line buffers: turned, its pins lie across the M4 tracks and the
# router finds no access to any of them (DRT-0073). The gap holds the two halos and no row.
set sums_x [expr {$x + 2 * $::env(MACRO_ROWS_HALO_X)}]
place_macro -macro_name [[find_macro fakeram_256x128 u_cs] getName] \
  -location [list $sums_x $buffer_y] -orientation MY

# Fix every macro
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "%-28s %-16s %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient]]
  }
}
