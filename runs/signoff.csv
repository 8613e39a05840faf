name,figure,value
rmsc,bench_cycles,47677
rmsc,bench_latency_cycles,23
rmsc,bench_sustained_px_per_clk,2
rmsc,cell_area_um2,8618.57
rmsc,core_area_um2,36158.4
rmsc,die_area_um2,37035.5
rmsc,excepted_endpoints,0
rmsc,exceptions,2
rmsc,hold_slack_ns,0.005994
rmsc,latency_spread_cycles,0
rmsc,period_ns,0.909
rmsc,power_mw,73.1769
rmsc,setup_slack_ns,0.152238
rmsc,synth_cells,49926
rmsc,timed_endpoints,87226
rmsc,wire_length_um,541335
rmsc-eco,bench_cycles,47677
rmsc-eco,bench_latency_cycles,23
rmsc-eco,bench_sustained_px_per_clk,2
rmsc-eco,cell_area_um2,8618.57
rmsc-eco,core_area_um2,36158.4
rmsc-eco,die_area_um2,37035.5
rmsc-eco,excepted_endpoints,0
rmsc-eco,exceptions,2
rmsc-eco,hold_slack_ns,0.00597
rmsc-eco,latency_spread_cycles,0
rmsc-eco,period_ns,0.909
rmsc-eco,power_mw,73.2011
rmsc-eco,setup_slack_ns,0.152238
rmsc-eco,synth_cells,49958
rmsc-eco,timed_endpoints,87259
rmsc-eco,wire_length_um,544961
rmsc_1250mhz,bench_cycles,47677
rmsc_1250mhz,bench_latency_cycles,23
rmsc_1250mhz,bench_sustained_px_per_clk,2
rmsc_1250mhz,cell_area_um2,8618.57
rmsc_1250mhz,core_area_um2,36158.4
rmsc_1250mhz,die_area_um2,37035.5
rmsc_1250mhz,excepted_endpoints,0
rmsc_1250mhz,exceptions,2
rmsc_1250mhz,hold_slack_ns,0.005994
rmsc_1250mhz,latency_spread_cycles,0
rmsc_1250mhz,period_ns,0.8
rmsc_1250mhz,pixel_rate_gpx_per_s,2.5
rmsc_1250mhz,power_mw,83.021
rmsc_1250mhz,setup_slack_ns,0.043238
rmsc_1250mhz,synth_cells,49926
rmsc_1250mhz,timed_endpoints,87226
rmsc_1250mhz,wire_length_um,541335
rmsc_1250mhz-eco,bench_cycles,47677
rmsc_1250mhz-eco,bench_latency_cycles,23
rmsc_1250mhz-eco,bench_sustained_px_per_clk,2
rmsc_1250mhz-eco,cell_area_um2,8618.57
rmsc_1250mhz-eco,core_area_um2,36158.4
rmsc_1250mhz-eco,die_area_um2,37035.5
rmsc_1250mhz-eco,excepted_endpoints,0
rmsc_1250mhz-eco,exceptions,2
rmsc_1250mhz-eco,hold_slack_ns,0.00597
rmsc_1250mhz-eco,latency_spread_cycles,0
rmsc_1250mhz-eco,period_ns,0.8
rmsc_1250mhz-eco,pixel_rate_gpx_per_s,2.5
rmsc_1250mhz-eco,power_mw,83.0485
rmsc_1250mhz-eco,setup_slack_ns,0.043238
rmsc_1250mhz-eco,synth_cells,49958
rmsc_1250mhz-eco,timed_endpoints,87259
rmsc_1250mhz-eco,wire_length_um,544961
rmsc_compact,bench_cycles,47677
rmsc_compact,bench_latency_cycles,23
rmsc_compact,bench_sustained_px_per_clk,2
rmsc_compact,cell_area_um2,8666.51
rmsc_compact,core_area_um2,30051.1
rmsc_compact,die_area_um2,30851.3
rmsc_compact,excepted_endpoints,0
rmsc_compact,exceptions,2
rmsc_compact,hold_slack_ns,0.006071
rmsc_compact,latency_spread_cycles,0
rmsc_compact,period_ns,0.909
rmsc_compact,power_mw,73.7278
rmsc_compact,setup_slack_ns,0.139966
rmsc_compact,synth_cells,49958
rmsc_compact,timed_endpoints,87271
rmsc_compact,wire_length_um,568708
rmsc_compact_1250mhz,bench_cycles,47677
rmsc_compact_1250mhz,bench_latency_cycles,23
rmsc_compact_1250mhz,bench_sustained_px_per_clk,2
rmsc_compact_1250mhz,cell_area_um2,8666.51
rmsc_compact_1250mhz,core_area_um2,30051.1
rmsc_compact_1250mhz,die_area_um2,30851.3
rmsc_compact_1250mhz,excepted_endpoints,0
rmsc_compact_1250mhz,exceptions,2
rmsc_compact_1250mhz,hold_slack_ns,0.006071
rmsc_compact_1250mhz,latency_spread_cycles,0
rmsc_compact_1250mhz,period_ns,0.8
rmsc_compact_1250mhz,pixel_rate_gpx_per_s,2.5
rmsc_compact_1250mhz,power_mw,83.6489
rmsc_compact_1250mhz,setup_slack_ns,0.030966
rmsc_compact_1250mhz,synth_cells,49958
rmsc_compact_1250mhz,timed_endpoints,87271
rmsc_compact_1250mhz,wire_length_um,568708
