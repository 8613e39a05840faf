# rmsc scan capture mode
# Stuck-at capture on the tester's 200 MHz clock: the clock and every port as in mode shift,
# with scan_en left free, so that each path from scan_en is timed, setup at SS and hold at FF:
# the scan enables of the flops, the clock gates' test enable, the SRAM enables and the
# scan_out gates. This mode is the proof of the layout's four-cycle multicycle from scan_en
# and of its false path from scan_en to scan_out (constraints/rmsc_flow.sdc).

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, scan_en included: it may change no later than 2.0 ns after the clock edge
set_input_delay {*}$outside -max 2000 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
