# Sundial-RMSC remosaic engine, compact derivative at 1.1 GHz: the specification's limits.
# Sources: statement of work, sections Requirements, Sizing and Function. The derivative
# keeps every limit of the 1.1 GHz grade and fits a slot of at most 31,000 um2.

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0               # static, each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the grid

[power]
# Assumed SRAM power per instance; results that use it are estimates.
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 1.0, fakeram7_128x64 = 0.3 }

# Functional mode: 1.1 GHz, met at SS 0.63 V 100 C with 5% OCV; hold also at FF.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift at 200 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# West stream: the stripe sequencer abuts.
[[timing.port]]
name = "w_stream*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# East stream: the packer is farther away.
[[timing.port]]
name = "e_stream*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Reset and scan ports in functional mode: half a period outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift: 40% of the 5 ns period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained input rate of the workload run: 2 pixels per clock.
[[goal]]
figure = "bench_sustained_px_per_clk"
min = 2.0

# Latency from the beat that completes a pair's window to the pair at the east port.
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

# Latency is constant over every run.
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Slot of the compact derivative: a 2:1 die of at most 31,000 um2, about 66% starting
# utilization of the synthesized cells and the macros.
[[goal]]
figure = "die_area_um2"
max = 31000.0
