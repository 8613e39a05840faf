# rmsc layout constraints
source $::env(PROJECT_ROOT)/constraints/rmsc_1250mhz_func.sdc

# Free scan_en, so that layout buffers its tree and repairs hold on the shift paths too.
# Sign-off holds it by case analysis in modes func and shift, and leaves it free in mode capture.
unset_case_analysis [get_ports scan_en]

# Give scan_en four cycles from its port
# Sign-off times scan_en only in mode capture (constraints/rmsc_capture.sdc), where it is free on
# the 5 ns test clock with 2.0 ns outside, which leaves 3,000 ps. Here it is free on the functional
# clock, and its 10,000 loads would take the repair's whole effort at 800 ps. Four cycles less its
# 450 ps outside leave 2,750 ps, stricter than capture; hold stays on the launching edge, as there.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# Leave out the scan_en path through the scan_out gates
# Sign-off times it in mode capture, with 1,000 ps between the 2.0 ns budgets on either side for
# the gate and buffer at the pin. The functional budgets here would leave it minus 100 ps.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Time input hold 10 ps tighter than sign-off
# Layout holds both corners in one session and keeps the reference register that it chose
# after the tree, while sign-off picks the register nearest the mean at each corner. The two
# registers' early clocks differed by up to 7 ps at FF, so w_stream met hold by 2.4 ps at
# sign-off where layout read 6.1 (run C1).
set_input_delay {*}$outside -min -10 [get_ports {w_stream[*] rst_n scan_in[*]}]
