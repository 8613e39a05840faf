# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the grid layers a resistance
# The platform leaves M8 and M9 at zero, which stops the supply drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Estimate wires from the extraction rules, where the router offers it
# The layer values above price M6, on which the tree's horizontal trunks run, at a third more
# capacitance than extraction finds, so a tree balanced on them ran 11 ps earlier in its west
# half than in its east once routed. Every stage then also repairs on the wires that sign-off will see.
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} { source $::env(WIRE_ESTIMATE_TCL) }
