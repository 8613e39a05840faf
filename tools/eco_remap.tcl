# Remap of the ECO patch onto the spare cells

# Read the slow corner with every cell but the spare kinds kept out
set_thread_count 1
set spare_file [open $::env(ECO_DONT_USE)]
set dont_use [split [string trim [read $spare_file]]]
close $spare_file
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)

# Build the patch for area, since it has no clock
read_rtl -top eco_patch $::env(ECO_PATCH_RTL)
synthesize -goal area -effort high
report_cell_usage
write_netlist $::env(ECO_PATCH_NETLIST)
