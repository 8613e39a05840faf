# Synthesized netlist without some of its ports

# Read the netlist on the kit's views
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST_IN)
link_design $::env(NETLIST_TOP)

# Drop the ports that the comparison leaves out
set dropped 0
foreach port $::env(NETLIST_DROP_PORTS) {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $port [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
}
write_verilog $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) without $dropped port bits"
