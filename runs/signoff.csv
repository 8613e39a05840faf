name,figure,value
rmsc,bench_cycles,47677
rmsc,bench_latency_cycles,21
rmsc,bench_sustained_px_per_clk,2
rmsc,cell_area_um2,7702.93
rmsc,core_area_um2,36158.4
rmsc,die_area_um2,37035.5
rmsc,excepted_endpoints,0
rmsc,exceptions,2
rmsc,hold_slack_ns,0.005931
rmsc,latency_spread_cycles,0
rmsc,period_ns,0.909
rmsc,power_mw,70.0575
rmsc,setup_slack_ns,0.053751
rmsc,synth_cells,45444
rmsc,timed_endpoints,42816
rmsc,wire_length_um,505351
