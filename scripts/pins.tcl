# Pin placement
source [file join [file dirname [info script]] floorplan_geometry.tcl]

lassign [die_box] die_xl die_yl die_xh die_yh
lassign [core_box] xl yl xh yh
set mid [expr {($yl + $yh) / 2}]
set pitch [stream_pitch]
puts [format "Stream pins: %.2f um apart, centred at y = %.3f um" $pitch $mid]

# Place the streams, bit 0 to the south
for {set bit 0} {$bit < 24} {incr bit} {
  set y [expr {$mid + ($bit - 11.5) * $pitch}]
  place_pin -pin_name "w_stream\[$bit\]" -layer M4 -location [list $die_xl $y] -force_to_die_boundary
  place_pin -pin_name "e_stream\[$bit\]" -layer M4 -location [list $die_xh $y] -force_to_die_boundary
}

# Place clock, reset and scan enable
set centre [expr {($xl + $xh) / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_yl] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre - 2.16}] $die_yl] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$centre + 2.16}] $die_yl] -force_to_die_boundary

# Place the scan pairs
# Each pair sits under its chain's column, west of the kernel table and clear of the clock.
lassign [master_size fakeram7_64x256] table_width table_height
set chains $::env(SCAN_CHAINS)
set span [expr {($xh - $table_width - 2.16 - $xl) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$xl + ($chain + 0.5) * $span}]
  if {abs($x - $centre) < 6} { set x [expr {$x - 6}] }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.54}] $die_yl] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.54}] $die_yl] -force_to_die_boundary
}
