include = "signoff/rmsc_compact_1250mhz.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/rmsc.v"
def = "build/rmsc/orfs/results/asap7/rmsc/compact_eco/6_final.def"
gds = "build/rmsc/orfs/results/asap7/rmsc/compact_eco/6_final.gds"

# The change may touch metal and vias only. The spare flops hang on the tree since the
# placement of the release, so the tree keeps its cells, places and sinks as well.
# The spare flop that takes the new register u_ingress.stripe_failed is renamed after it where
# it stands, so that equivalence pairs the two. Placement and the tree read that as a flop removed
# and one added, while base_layers still holds every cell, renamed or not, in its place.
[frozen]
start = "build/eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_*_SDFHx1", "u_ingress.stripe_failed*"]
reason = "metal-only ECO on spare cells of the routed release; a spare flop that takes a new register bears its name"

[[mode]]
name = "func"
sdc = ["constraints/rmsc_1250mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rmsc_capture.sdc"]

# Scan capture at 200 MHz, with scan_en free: the tester's clock and port budgets of mode shift.
# The specification's limits name no capture mode, so this configuration carries its entries.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Every port in scan capture: 40% of the 5 ns period outside, as in mode shift.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after detailed placement"

# Power of the grade: the workload run at its own period
# The bench takes the first period it is given, and the design's clock is the 1.1 GHz one.
[power]
workload = "case=workload +period_ns=0.8"

# Targets of the rehearsal change (eco/late_fix.patch), as for the change of release 1.5
# It rewires spares only: the one flop of stripe_failed is renamed, and no cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Setup at SS with 10 ps to spare at 800 ps, and hold at FF with 5 ps in every mode.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.005

# Leakage at TT, a bar of every release since 1.3
[[goal]]
figure = "leakage_power_mw"
max = 1.68
