# Extraction for routed timing

# Read the layout from its DEF
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Extract with the kit's rules and via resistances
# The units of the resistance values come from a library.
read_liberty [lindex $::env(RC_UNITS_LIB) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
