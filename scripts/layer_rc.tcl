# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the grid layers a resistance
# The platform leaves M8 and M9 at zero, which stops the supply drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
