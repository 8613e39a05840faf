# Synthesis of rmsc

# Read the slow corner, LVT first
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Price SLVT well above LVT, so that only late paths take it
set_layout_estimate -figures {leak_price 0.4}

# Estimate wires from the kit's layers
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the RTL
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Time the functional mode
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)
synthesize -stages $::env(SYNTH_OUT)/stages

# Write the netlist and its reports
report_results > $::env(SYNTH_OUT)/results.rpt
report_cell_usage > $::env(SYNTH_OUT)/cells.rpt
report_design_area > $::env(SYNTH_OUT)/area.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(SYNTH_OUT)/paths.rpt
write_register_record $::env(SYNTH_OUT)/registers.tsv
write_netlist $::env(SYNTH_OUT)/$::env(DESIGN_NAME).v
