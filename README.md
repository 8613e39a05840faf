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

## Releases

Each release is named by its commit. The repository carries no tags.

| Release | Commit | `TAPS` | Sign-off run | Release run | Verdict | Open at release |
|---|---|---|---|---|---|---|
| 1.0 | da3f116 | 12 | S7 | S8 | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS | hold at FF exactly +5.0 ps; 17 scan-link hold buffers; three `rmsc_ingress` mutants survive; power an estimate |
| 1.1 | 3b16783 | 14 | S11 | S12 | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS | three `rmsc_ingress` mutants survive; power an estimate; 1,086 hold buffers |

To rebuild a release, clone the repository, check out the release's commit
and run `make signoff` with an empty `build/`. For release 1.0 that is
`git checkout da3f116`, then `make signoff`, which rebuilds the 12-tap layout
of runs S7 and S8 and its views.

## Status

**Release 1.1** is commit 3b16783. On a clean checkout of it, `make signoff`
(run S11) ends in SIGNOFF PASS with 29 checks passed, the project's own checks
pass and `make handoff` builds and reads back every hand-off view;
`signoff run signoff/rmsc.toml --release` on the same layout (run S12) ends in
SIGNOFF PASS. The RTL is frozen at commit 3c2b4e8 with `TAPS` = 14, chosen
from routed trials as the value whose cell count lies nearest the planned
50,000 ([runs/t1-taps-trials.rst](runs/t1-taps-trials.rst)). The outline,
pins and macros are those of release 1.0, so 1.1 drops into a chip that placed
1.0 ([doc/integration.rst](doc/integration.rst), Changes from release 1.0).
Figures come from run S10 on commit 904be65, whose layout run S11 rebuilt from
the release commit ([runs/s10-release-1-1.rst](runs/s10-release-1-1.rst),
[runs/index.rst](runs/index.rst)).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 10 of 10 runs | S10 |
| Sustained input rate | 2 pixels per clock | 2.0 | S10, run `workload` |
| Latency, constant | at most 40 cycles | 21 in every run | S10 |
| Coverage, lines and branches | 90% | 100%, 100% | S10 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | S10 |
| Setup at SS, hold at FF, both modes | no negative slack | +40.4 ps, +7.7 ps | S10 |
| Port skew, clock slew | 5% of period, 60 ps | 12.9 ps, 27.4 ps | S10 |
| Gate-level bench, equivalence, RTL match | pass | pass | S10 |
| DRC, LVS, routing | clean | pass, 0 router markers | S10 |
| Static IR drop | 2% per rail | 1.27% VDD, 1.03% VSS | S10 |
| Taps per kernel | 16 planned, 12 to 16 accepted | 14 | T13 to T16 |
| Placed cells | about 50,000 | 50,539 | S10 |
| Outline | 2:1, 54% at the freeze, 37,035 to 37,036 um2 | 272.16 x 136.08 um, 37,035.5 um2; 54.0% at the 1.0 freeze, 55.1% at 14 taps | S10 |
| SLVT share | at most 28% | 13.4% | own check, S10 layout |
| Bit slices | every register within 1 um | all 5,174 on their sites | own check, S10 layout |
| Scan chains | eight, balanced, own columns | 1,240 flops each, pass | own check, S10 layout |
| Scan shift through eight chains | all flops, no SRAM enable | 9,920 flops, pass | own check, S10 layout |
| Control outputs known after reset | four-state | pass (RTL and netlist) | own check, S10 layout |
| Footprint of release 1.0 | outline, pins, supply pins, macros | all 69 pins and 10 macros as in 1.0 | own check, S10 layout |

Release 1.1 was held to the margins of release 1.0:

| Figure | 1.0 (S7) | 1.1 (S10) |
|---|---|---|
| Hold at FF, both modes (sign-off) | +5.0 ps | +7.7 ps |
| Setup at SS (sign-off) | +29.8 ps | +40.4 ps |
| Hold buffers, of them on scan links | 378, 17 | 1,086, 16 |
| Register clock spread at SS | 26.2 ps | 24.8 ps |
| SLVT share, leakage at TT | 10.9%, 1.4 mW | 13.4%, 1.4 mW |
| Coverage; mutants, all and control | 100%; 29 of 30, 18 of 20 | 100%; 29 of 30, 18 of 20 |
| Clock buffers, placed cells | 469, 46,620 | 667, 50,539 |
| Power at TT (estimate) | 69.4 mW | 70.2 mW |

Three changes of the flow came with 1.1. The outline is sized from the cell
area frozen with it, so that the larger netlist keeps the die of 1.0. All
logic is placed anew once the bit slices are fixed, which moved the
classifier about 50 um east towards the row sums and kernel tables it joins
and shortened the wiring by about 4% ([runs/r4-unit-regions.rst](runs/r4-unit-regions.rst)).
The routed repair aims data ends at 12 ps of hold and scan links at 8 ps,
after sign-off read one path across two clock branches 3.7 ps under the
router ([runs/s9-hold-aim.rst](runs/s9-hold-aim.rst)).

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
- The hold aim of 12 ps on data ends costs 640 hold buffers (37 um2) over the
  aim of 8 ps, for a sign-off margin of 7.7 ps instead of 4.4 ps. 16 scan
  links still carry a hold buffer, where no leaf of the tree left in the
  chain's column met the ordering bound.
- The SLVT share rose from 10.9% to 13.4% at 14 taps; leakage at TT stayed at
  1.4 mW.
- Power (70.2 mW, run S10) is an estimate: the SRAMs' figures are the
  specification's assumed values on top of their models' typical views.
- At 15 taps a trial missed setup by 26.9 ps on the path from `scan_en` to a
  clock gate's test enable (run T15); 14 taps did not need it mended.

## Hand-off

`make handoff`, after `make layout`, writes the hand-off views into
`build/rmsc/handoff/` and reads each back: the GDS, the LEF abstract, Liberty
timing models at SS and FF, the netlist with and without physical cells, SPEF
at SS and FF, stand-alone SDC for each mode and corner, and the slice script
with its sites. [doc/integration.rst](doc/integration.rst) is the guide for
placing the block in a chip: pins, power, clock, port timing and latency,
bring-up and scan. `make signoff` ends with `make handoff`.

## Metal-only ECO

A late fix can be made on the spare cells of a routed release without
touching its base layers. The change is an RTL patch in `eco/`; after
`make layout`, `make eco` applies it to a copy of `rtl/`, synthesizes the
copy, maps the changed logic onto free spares, reroutes only the touched
nets and writes the DEF, GDS and hand-off views of a flow variant `eco`, and
`make eco-signoff` runs `signoff/rmsc-eco.toml`, which holds the layout to
the release in a `[frozen]` table. [doc/eco.rst](doc/eco.rst) is the guide.
The rehearsal on the layout with spares (run E1,
[runs/e1-eco-rehearsal.rst](runs/e1-eco-rehearsal.rst)) put a stripe-error
flag on the east port with ten spares, nine gates and a flop, moved and
resized no cell and kept the slack of its start (+53.8 ps setup, +7.5 ps
hold). Its sign-off passed 23 checks, left out the five that judge the
released function, and failed only `record`, which has no row for the ECO
configuration yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table and cases
are current, runs `signoff run signoff/rmsc.toml --only
lock,design,bench,coverage,mutants`, shows each design-review case failing on
a broken copy of the RTL (`make review-faults`), runs the bench with the
kernel tables of release 1.0 and shows that check failing on a wrong expected
pixel, takes the design through synthesis,
floorplan, placement and scan stitching, checks the floorplan and scan
targets, runs early sign-off on the synthesized netlist and the placed
layout, and proves the placed netlist equal to the RTL. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the GDS
(`make layout`, about 10 minutes on 8 threads), then runs the whole `signoff
run signoff/rmsc.toml` (about 20 minutes) and the
project's own checks (`make own-checks`: scan shift through every chain,
four-state reset, SLVT share, bit slices, outline, pins and cell count,
the footprint of release 1.0, and the spare cells' count, ties and reach;
`make own-checks-fail` shows each check failing on a bad input). After a
change that moves the main figures, `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which the `record` check compares against. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make early`, `make equivalence`,
`make floorplan-picture` (the picture above), `make pin-table` (the pin
table of [doc/integration.rst](doc/integration.rst)), `make hold-report`
(hold buffers by the path that each repairs), `make unit-report` (where the
classifier and the patch lie, what feeds them, and the wire by unit),
`make table-compat` (kernel tables of release 1.0 on the present RTL) and
`make handoff`. Every result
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
| `eco/` | ECO patch and the scripts that map it onto spares and reroute it |
| `runs/` | run table and records |
