# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the upper straps in the core
# Each net repeats every PDN_PITCH, the other net half a pitch on. The first strap and the last
# stand equally far from the core's edges.
source [file join [file dirname [info script]] floorplan_geometry.tcl]
lassign [core_box] xl yl xh yh
set pitch $::env(PDN_PITCH)
proc strap_offset {length pitch} {
  set pairs [expr {int(floor(($length - $pitch / 2.0) / $pitch + 1e-6)) + 1}]
  return [expr {round(($length - ($pairs - 1) * $pitch - $pitch / 2.0) / 2.0 / 0.018) * 0.018}]
}
set offset_x [strap_offset [expr {$xh - $xl}] $pitch]
set offset_y [strap_offset [expr {$yh - $yl}] $pitch]
puts [format "Grid: straps every %.2f um a net, first at %.3f um from the core's west edge and %.3f um from its south edge" \
  $pitch $offset_x $offset_y]

# Build the core grid
# The M9 straps end in the block's supply pins, at the north and south edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$pitch / 2 - 0.288}] -pitch $pitch -offset $offset_y
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] -pitch $pitch -offset $offset_x
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] -pitch $pitch -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] -pitch $pitch -offset $offset_x -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Connect each pair of neighbouring layers, so that no via stack leaves a wide pad on M6 or M7
# Space the stacked cuts as the deck asks: 78 nm for V5 to V7, 114 nm for V8.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap the SRAMs
# Their M4 supply pins run west to east, so M5 crosses them. M6 stays free over them
# for the line-buffer read data, which crosses the row west to east on M6 alone.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MY MX R180}} { error "SRAM [$inst getName] is turned ([$inst getOrient])" }
  lappend srams "^[string map {. \\. \[ \\\[ \] \\\]} [$inst getName]]\$"
}
define_pdn_grid -name srams -macro -instances $srams -halo {0.54 0.54 0.54 0.54} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6} -cut_pitch {0.078 0.078}
