# Constraint check

# Stop on any gap in the constraints
with_output_to_variable findings { check_setup -verbose }
if {[string match "*Warning*" $findings]} {
  puts $findings
  error "check_setup found gaps in the constraints"
}
puts "Constraint check: every endpoint is timed"
