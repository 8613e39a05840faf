# rmsc layout constraints
source $::env(PROJECT_ROOT)/constraints/rmsc_func.sdc

# Free scan_en, so that layout buffers its tree and repairs hold on the shift paths too.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# The scan_out gates pass scan_en only in shift mode, where the shift constraints time them at
# 5 ns. With scan_en free here, the functional port budgets would leave this path 9 ps.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
