# Netlist of a placed database

read_db $::env(NETLIST_ODB)

# Drop the ports that the comparison leaves out
foreach port $::env(NETLIST_DROP_PORTS) {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $port [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
