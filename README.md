# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor: it turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro at 1.1 GHz (909 ps) with ten SRAM macros. The
specification is [doc/spec.rst](doc/spec.rst), the port-level description
[doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Routed rmsc, run S3](runs/s3_routed.png)

## Status

The design is **not signed off**. The whole sign-off run S3 on the routed
layout of commit f8725ab passes 26 checks. With the pending list of this
commit, two items stay open: the static IR drop (4.29% on VDD at the PDAF
SRAM and 2.62% on VSS, against 2%) and `record`, which waits for a passing
run. Each stands in [signoff/pending](signoff/pending) with its figure and
cause. The project's own checks pass on the same layout. The RTL is frozen
at commit 11dba70 with `TAPS` = 12, and the outline with it (specification,
RTL freeze). Figures come from commit f8725ab and the runs named in the table
([runs/index.rst](runs/index.rst)).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 8 of 8 runs | S3 |
| Sustained input rate | 2 pixels per clock | 2.0 | S3, run `workload` |
| Latency, constant | at most 40 cycles | 21 in every run | S3 |
| Coverage, lines and branches | 90% | 100%, 100% | S3 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | S3 |
| Setup at SS, hold at FF, both modes | no negative slack | +32.0 ps, +5.7 ps | S3 |
| Port skew, clock slew | 5% of period, 60 ps | 20.2 ps, 28.0 ps | S3 |
| Gate-level bench, equivalence, RTL match | pass | pass | S3 |
| DRC, LVS, routing | clean | pass, 0 router markers | S3 |
| Static IR drop | 2% per rail | 4.29% VDD, 2.62% VSS | S3 (open) |
| Placed cells | about 50,000 | 50,816 | S3 |
| Outline | 2:1 at 54% | 272.16 x 136.08 um, 54.0% | S3 |
| SLVT share | at most 28% | 12.9% | own check, S3 layout |
| Bit slices | every register within 1 um | all on their sites | own check, S3 layout |
| Scan shift through eight chains | all flops, no SRAM enable | 9,365 flops, pass | own check, S3 layout |
| Control outputs known after reset | four-state | pass (RTL and netlist) | own check, S3 layout |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table and cases
are current, runs `signoff run signoff/rmsc.toml --only
lock,design,bench,coverage,mutants`, takes the design through synthesis,
floorplan, placement and scan stitching, checks the floorplan and scan
targets, runs early sign-off on the synthesized netlist and the placed
layout, and proves the placed netlist equal to the RTL. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the GDS
(`make layout`), then runs the whole `signoff run signoff/rmsc.toml` and the
project's own checks (`make own-checks`: scan shift through every chain,
four-state reset, SLVT share, bit slices, outline, pins and cell count;
`make own-checks-fail` shows each check failing on a bad input). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make early`, `make equivalence`. Every result
goes to `build/`, and a stage runs again only when the content of its inputs
changes.

## Tools

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform in `/opt/orfs/flow`, Verilator, Python 3, and the team's synthesis,
layout, simulation and equivalence tools. [tools/README.rst](tools/README.rst)
names them, their versions and the step each one runs; every command that
names them lives in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rmsc_taps.svh` is generated |
| `tb/` | testbench, unit benches, own SRAM models, clock-gate cell model for own simulations |
| `model/` | reference model, case generator, tap-table generator |
| `tests/` | generated stripe cases and unit checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the layout's SDC |
| `flow/`, `scripts/` | layout settings and scripts (floorplan, pins, macros, grid, scan) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface description, review table |
| `runs/` | run table and records |
