# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor: it turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro at 1.1 GHz (909 ps) with ten SRAM macros. The
specification is [doc/spec.rst](doc/spec.rst), the port-level description
[doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Placed rmsc, run P1](runs/p1_placed.png)

## Status

The RTL, the reference model, the testbench and the flow through detailed
placement are in place. The design is **not signed off**: clock tree, routing,
GDS and the full sign-off run are still open. Figures below come from commit
6bdd170 and the runs named in the table ([runs/index.rst](runs/index.rst)).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 8 of 8 runs pass | `signoff --only bench`, commit 6bdd170 |
| Sustained input rate | 2 pixels per clock | 2.0 | bench run `workload` |
| Latency, constant | at most 40 cycles | 21, all runs | bench |
| Coverage (lines, branches) | 90% | 100%, 100% | `signoff --only coverage`, commit f158ab8 (16 taps) |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff --only mutants`, commit f158ab8 (16 taps) |
| Placed cells | about 50,000 | 50,263 at 16 taps | P1 |
| Placed setup WNS at SS | -45 ps or better | -49.3 ps at 16 taps | P1 |
| Outline | 2:1 at 54% | 277.56 x 138.78 um, 53.9% | P1 |
| Setup and hold at SS and FF, routed | no negative slack | not run | |
| SLVT share | at most 28% | 7.5% placed | P1 |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS | clean | not run | |

Every open item is written in `signoff/pending` once a whole sign-off run
has listed it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table and cases
are current, runs `signoff run signoff/rmsc.toml --only lock,design,bench,mutants`,
takes the design through synthesis, floorplan, placement and scan stitching,
checks the floorplan and scan targets, runs early sign-off on the synthesized
netlist and the placed layout, and proves the placed netlist equal to the RTL.
It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make early`,
`make equivalence`, `make picture`. Every result goes to `build/`, and a stage
runs again only when the content of its inputs changes.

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
