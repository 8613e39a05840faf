# rmsc functional mode

# Clock
# 1.1 GHz grade unless a grade's file sets clk_period_ps first (rmsc_1250mhz_func.sdc: 800).
if {![info exists clk_period_ps]} {
  set clk_period_ps 909
}
create_clock -name clk -period $clk_period_ps [get_ports clk]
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

# Test mode
# Hold scan_en low: shift paths are timed in mode shift, and every path from scan_en in mode capture.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {e_stream[*]}]
set_load 5 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream
set_input_delay {*}$outside -max 380 [get_ports {w_stream[*]}]
set_input_delay {*}$outside -min 0 [get_ports {w_stream[*]}]

# East stream
set_output_delay {*}$outside -max 450 [get_ports {e_stream[*]}]
set_output_delay {*}$outside -min 0 [get_ports {e_stream[*]}]

# Reset
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
