# rmsc layout constraints
source $::env(PROJECT_ROOT)/constraints/rmsc_func.sdc

# Free scan_en, so that layout buffers its tree and repairs hold on the shift paths too.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
