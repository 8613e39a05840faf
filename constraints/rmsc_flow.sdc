# rmsc layout constraints
source $::env(PROJECT_ROOT)/constraints/rmsc_1250mhz_func.sdc

# Free scan_en, so that layout buffers its tree and repairs hold on the shift paths too.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# Give scan_en four cycles from its port
# Sign-off holds scan_en at 0 in mode func and times its paths only in mode shift, from 2 ns
# outside at 5 ns, which leaves 3 ns. Here it is free on the functional clock, and its 10,000
# loads would take the repair's whole effort at 800 ps. Four cycles leave 2.75 ns after its
# 450 ps outside, stricter than shift; hold stays on the launching edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# The scan_out gates pass scan_en only in shift mode, where the shift constraints time them at
# 5 ns. With scan_en free here, the functional port budgets would leave this path 9 ps.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Time input hold 10 ps tighter than sign-off
# Layout holds both corners in one session and keeps the reference register that it chose
# after the tree, while sign-off picks the register nearest the mean at each corner. The two
# registers' early clocks differed by up to 7 ps at FF, so w_stream met hold by 2.4 ps at
# sign-off where layout read 6.1 (run C1).
set_input_delay {*}$outside -min -10 [get_ports {w_stream[*] rst_n scan_in[*]}]
