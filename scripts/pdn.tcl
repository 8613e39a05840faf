# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M9 straps end in the block's supply pins, at the north and south edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Connect each pair of neighbouring layers, so that no via stack leaves a wide pad on M6 or M7
# Space the stacked cuts as the deck asks: 78 nm for V5 to V7, 114 nm for V8.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Sort the SRAMs by orientation
set upright {}
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pattern "^[string map {. \\. \[ \\\[ \] \\\]} [$inst getName]]\$"
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned $pattern
  } else {
    lappend upright $pattern
  }
}

# Strap the upright SRAMs
# Their M4 supply pins run west to east, so M5 crosses them. M6 stays free over them
# for the line-buffer read data, which crosses the row west to east on M6 alone.
if {[llength $upright]} {
  define_pdn_grid -name upright_srams -macro -instances $upright -halo {0.54 0.54 0.54 0.54} \
    -voltage_domains CORE
  add_pdn_stripe -grid upright_srams -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
  add_pdn_connect -grid upright_srams -layers {M4 M5}
  add_pdn_connect -grid upright_srams -layers {M5 M6} -cut_pitch {0.078 0.078}
}

# Strap the turned SRAMs
# Their M4 supply pins run north to south, so M6 crosses them.
if {[llength $turned]} {
  define_pdn_grid -name turned_srams -macro -instances $turned -halo {0.54 0.54 0.54 0.54} \
    -voltage_domains CORE
  add_pdn_stripe -grid turned_srams -layer M6 -width 0.16 -spacing 2.54 -pitch 5.4 -offset 1.35
  add_pdn_connect -grid turned_srams -layers {M4 M6}
  add_pdn_connect -grid turned_srams -layers {M6 M9} -cut_pitch {0.114 0.114}
}
