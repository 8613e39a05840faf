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
