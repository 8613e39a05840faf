include = "signoff/rmsc_compact.limits.toml"
design = "design.json"

[files]
synth = "build/rmsc/synth/rmsc.v"
def = "build/rmsc/orfs/results/asap7/rmsc/compact/6_final.def"
gds = "build/rmsc/orfs/results/asap7/rmsc/compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmsc_func.sdc"]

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
