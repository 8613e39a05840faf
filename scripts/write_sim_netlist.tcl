# Netlist of a database for simulation

read_db $::env(NETLIST_ODB)

# Leave out taps, fill and decap
# They have no function and the cell models hold none of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) without [llength $physical] physical masters"
