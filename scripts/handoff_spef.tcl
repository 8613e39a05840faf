# Parasitics of one corner

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)

# Extract the routed layout
# The kit's extraction rules hold one model, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "wrote $::env(HANDOFF_SPEF)"
