# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor: it turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro at 1.1 GHz (909 ps) with ten SRAM macros. The
specification is [doc/spec.rst](doc/spec.rst), the port-level description
[doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Floorplan of the routed rmsc](doc/floorplan.png)

*Floorplan of the routed layout, written by `make floorplan-picture`
(`scripts/floorplan_picture.py`): SRAMs by instance, standard cells coloured
by the unit that they belong to. Synthesis leaves most gates without their
unit's name, so each such gate takes the unit of the cells it connects to.*

## Status

**Release 1.0** is commit da3f116, tagged `v1.0`. On a clean checkout of it,
`make signoff` (run S7) ends in SIGNOFF PASS with 29 checks passed, the
project's own checks pass and `make handoff` builds and reads back every
hand-off view; `signoff run signoff/rmsc.toml --release` on the same layout
(run S8) ends in `SIGNOFF PASS`. The RTL is frozen at commit 11dba70 with
`TAPS` = 12, and the outline with it (specification, RTL freeze), which the
locked limits hold as a goal on die area. Figures come from run S7 on commit
da3f116 ([runs/s7-release.rst](runs/s7-release.rst),
[runs/index.rst](runs/index.rst)).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 10 of 10 runs | S7 |
| Sustained input rate | 2 pixels per clock | 2.0 | S7, run `workload` |
| Latency, constant | at most 40 cycles | 21 in every run | S7 |
| Coverage, lines and branches | 90% | 100%, 100% | S7 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | S7 |
| Setup at SS, hold at FF, both modes | no negative slack | +29.8 ps, +5.0 ps | S7 |
| Port skew, clock slew | 5% of period, 60 ps | 9.6 ps, 31.7 ps | S7 |
| Gate-level bench, equivalence, RTL match | pass | pass | S7 |
| DRC, LVS, routing | clean | pass, 0 router markers | S7 |
| Static IR drop | 2% per rail | 1.27% VDD, 1.04% VSS | S7 |
| Placed cells | about 50,000 | 46,620 | S7 |
| Outline | 2:1 at 54%, 37,035 to 37,036 um2 | 272.16 x 136.08 um, 37,035.5 um2, 54.0% | S7 |
| SLVT share | at most 28% | 10.9% | own check, S7 layout |
| Bit slices | every register within 1 um | all 4,704 on their sites | own check, S7 layout |
| Scan chains | eight, balanced, own columns | 1,170 to 1,171 flops, pass | own check, S7 layout |
| Scan shift through eight chains | all flops, no SRAM enable | 9,365 flops, pass | own check, S7 layout |
| Control outputs known after reset | four-state | pass (RTL and netlist) | own check, S7 layout |

The closure work after S5 fixed three figures at their causes in the layout
scripts (records s5-hold-buffers.rst, c1-tree-and-scan-order.rst,
c2-port-hold-setup.rst and c3-whole-signoff.rst): the scan chains are ordered
by the clock tree after it is built, the SRAM clocks are balanced inside the
tree behind lead chains, and every stage estimates wires from the extraction
rules.

| Figure | S5 | S7 |
|---|---|---|
| Hold buffers, of them on scan links | 4,701, 2,791 | 378, 17 |
| Hold at FF (sign-off) | +2.9 ps | +5.0 ps |
| Setup at SS (sign-off) | +18.9 ps | +29.8 ps |
| Register clock spread at SS, FF | 62.1 ps, 38.0 ps | 26.2 ps, 19.9 ps |
| SRAM clocks ahead of the register mean at SS | 21 to 78 ps | 55 to 73 ps |
| Clock buffers, placed cells | 537, 50,777 | 469, 46,620 |

Sign-off checks that had nothing to judge, with the reasons that signoff
gives: `frozen` (the configuration freezes nothing, since no ECO stands on a
frozen database), `antenna` (the kit has no antenna rules), `rebuilt` (no
committed view is listed for rebuilding, since the hand-off views are built,
not committed), `levels` (no macro is a hardened block of the project) and
`faults` (no planted fault is listed).

Open and known weaknesses, none of which fails a check:

- Three mutants in `rmsc_ingress` (PDAF read enable) survive the bench,
  because the flags of a stripe's row 0 reach no output port. Two checks
  bound to the RTL in `make review-faults` catch all three, but signoff's
  bench does not take a check bound into the design, so they count as
  survivors there.
- Hold at FF is exactly +5.0 ps, on an input of `u_kt0` from the
  configuration registers that the router's extraction reads at +8.2 ps, so
  the repair's aim of 8 ps did not reach it (run S6). 17 scan links still
  carry a hold buffer, where no leaf of the tree left in the chain's column
  met the ordering bound.
- The register clock spread of 26 ps at SS is the tree builder's own skew
  within `-max_skew 25` plus about 5 ps of routing; a bound of 10 ps cost
  setup and gained 2 ps (run C1).
- Power (69.4 mW, run S7) is an estimate: the SRAMs' figures are the
  specification's assumed values on top of their models' typical views.

## Hand-off

`make handoff`, after `make layout`, writes the hand-off views into
`build/rmsc/handoff/` and reads each back: the GDS, the LEF abstract, Liberty
timing models at SS and FF, the netlist with and without physical cells, SPEF
at SS and FF, stand-alone SDC for each mode and corner, and the slice script
with its sites. [doc/integration.rst](doc/integration.rst) is the guide for
placing the block in a chip: pins, power, clock, port timing and latency,
bring-up and scan. `make signoff` ends with `make handoff`.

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
`make route`, `make final`, `make early`, `make equivalence`,
`make floorplan-picture` (the picture above), `make pin-table` (the pin
table of [doc/integration.rst](doc/integration.rst)), `make hold-report`
(hold buffers by the path that each repairs) and `make handoff`. Every result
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
| `doc/` | specification, interface description, integration guide with its pin table, review table, floorplan picture |
| `runs/` | run table and records |
