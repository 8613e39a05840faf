# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor: it turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro at 1.1 GHz (909 ps) with ten SRAM macros. The
specification is [doc/spec.rst](doc/spec.rst), the port-level description
[doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Routed rmsc, run S5](runs/s5_routed.png)

## Status

The design is **signed off**: the whole run S5 of `signoff run
signoff/rmsc.toml` on the layout that `make signoff` built from a clean
checkout of commit 4d6ce7e ends in SIGNOFF PASS, with 29 checks passed and
nothing pending. The same layout, built there by `make signoff
SIGNOFF_ARGS=--record`, wrote [runs/signoff.csv](runs/signoff.csv), and the
project's own checks pass on it. The RTL is frozen at commit 11dba70 with
`TAPS` = 12, and the outline with it (specification, RTL freeze); the cases
of a second reading of the plan (design review R13 to R17) needed no RTL
change. Figures come from commit 4d6ce7e and the runs named in the table
([runs/index.rst](runs/index.rst)).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 10 of 10 runs | S5 |
| Sustained input rate | 2 pixels per clock | 2.0 | S5, run `workload` |
| Latency, constant | at most 40 cycles | 21 in every run | S5 |
| Coverage, lines and branches | 90% | 100%, 100% | S5 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | S5 |
| Setup at SS, hold at FF, both modes | no negative slack | +18.9 ps, +2.9 ps | S5 |
| Port skew, clock slew | 5% of period, 60 ps | 11.7 ps, 28.0 ps | S5 |
| Gate-level bench, equivalence, RTL match | pass | pass | S5 |
| DRC, LVS, routing | clean | pass, 0 router markers | S5 |
| Static IR drop | 2% per rail | 1.27% VDD, 1.21% VSS | S5 |
| Placed cells | about 50,000 | 50,777 | S5 |
| Outline | 2:1 at 54% | 272.16 x 136.08 um, 54.0% | S5 |
| SLVT share | at most 28% | 9.5% | own check, S5 layout |
| Bit slices | every register within 1 um | all 4,704 on their sites | own check, S5 layout |
| Scan shift through eight chains | all flops, no SRAM enable | 9,365 flops, pass | own check, S5 layout |
| Control outputs known after reset | four-state | pass (RTL and netlist) | own check, S5 layout |

Open and known weaknesses, none of which fails a check:

- Three mutants in `rmsc_ingress` (PDAF read enable) survive the bench,
  because the flags of a stripe's row 0 reach no output. Two checks bound to
  the RTL in `make review-faults` catch all three, but signoff's bench does
  not take a check bound into the design, so they count as survivors there.
- Hold at the fast corner is thin (+2.9 ps); about 4,700 hold buffers sit
  mostly on scan links.
- Power is an estimate: the SRAMs' figures are the specification's assumed
  values on top of their models' typical views.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table and cases
are current, runs `signoff run signoff/rmsc.toml --only
lock,design,bench,coverage,mutants`, shows each design-review case failing on
a broken copy of the RTL (`make review-faults`), takes the design through synthesis,
floorplan, placement and scan stitching, checks the floorplan and scan
targets, runs early sign-off on the synthesized netlist and the placed
layout, and proves the placed netlist equal to the RTL. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the GDS
(`make layout`, about 10 minutes on 8 threads), then runs the whole `signoff
run signoff/rmsc.toml` (about 20 minutes) and the
project's own checks (`make own-checks`: scan shift through every chain,
four-state reset, SLVT share, bit slices, outline, pins and cell count;
`make own-checks-fail` shows each check failing on a bad input). After a
change that moves the main figures, `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which the `record` check compares against. Other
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
