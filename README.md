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

*Floorplan of the routed layout of release 1.2 (run S14), written by `make floorplan-picture`
(`scripts/floorplan_picture.py`): SRAMs by instance, standard cells coloured
by the unit that they belong to. Synthesis leaves most gates without their
unit's name, so each such gate takes the unit of the cells it connects to.*

## Releases

Each release is named by its commit. The repository carries no tags.

| Release | Commit | `TAPS` | Sign-off run | Release run | Verdict | Open at release |
|---|---|---|---|---|---|---|
| 1.0 | da3f116 | 12 | S7 | S8 | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS | hold at FF exactly +5.0 ps; 17 scan-link hold buffers; three `rmsc_ingress` mutants survive; power an estimate |
| 1.1 | 3b16783 | 14 | S11 | S12 | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS | three `rmsc_ingress` mutants survive; power an estimate; 1,086 hold buffers |
| 1.2 | 298f3ac | 14 | S14 | S15 | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS | register clock spread at SS 31.8 ps (bar 26.2 ps); three `rmsc_ingress` mutants survive; power an estimate |

To rebuild a release, clone the repository, check out the release's commit
and run `make signoff` with an empty `build/`. For release 1.0 that is
`git checkout da3f116`, then `make signoff`, which rebuilds the 12-tap layout
of runs S7 and S8 and its views.

## Status

**Release 1.2** is commit 298f3ac. On a clean checkout of it, `make signoff`
(run S14) ends in SIGNOFF PASS with 29 checks passed, the project's own
checks (the spare check among them) pass, the hold comparison against
sign-off passes and `make handoff` builds and reads back every hand-off view;
`signoff run signoff/rmsc.toml --release` on the same layout (run S15) ends
in SIGNOFF PASS. The RTL is unchanged since the freeze at commit 3c2b4e8
(`TAPS` = 14). Release 1.2 adds 57 clusters of spare cells on the outline,
pins and macros of 1.0 and 1.1, repairs hold on the extraction that sign-off
uses, and comes with a metal-only ECO flow, rehearsed in run E2. Figures come
from run S13 on commit 05f16de, whose layout run S14 rebuilt from the release
commit ([runs/s13-release-1-2.rst](runs/s13-release-1-2.rst),
[runs/index.rst](runs/index.rst)).

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 12 of 12 runs | S13 |
| Sustained input rate | 2 pixels per clock | 2.0 | S13, run `workload` |
| Latency, constant | at most 40 cycles | 21 in every run | S13 |
| Coverage, lines and branches | 90% | 100%, 100% | S13 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | S13 |
| Setup at SS, hold at FF, both modes | no negative slack | +53.8 ps, +5.9 ps | S13 |
| Port skew, clock slew | 5% of period in `func`, 60 ps | 9.5 ps, 31.9 ps | S14 |
| Gate-level bench, equivalence, RTL match | pass | pass | S13 |
| DRC, LVS, routing | clean | pass (the deck on 79 of 392 windows, as sign-off runs it), 0 router markers | S14 |
| Static IR drop | 2% per rail | 1.27% VDD, 1.09% VSS | S13 |
| Taps per kernel | 16 planned, 12 to 16 accepted | 14 | T13 to T16 |
| Placed cells | about 50,000 | 49,850 (49,166 without spares) | S13 |
| Outline | 2:1, 54% at the freeze, 37,035 to 37,036 um2 | 272.16 x 136.08 um, 37,035.5 um2 | S13 |
| SLVT share | at most 28% | 11.8% | own check, S13 layout |
| Bit slices | every register within 1 um | all 5,174 on their sites | own check, S13 layout |
| Scan chains | eight, balanced, own columns | 1,240 flops each, pass | own check, S13 layout |
| Scan shift through eight chains | all flops, no SRAM enable | 9,920 flops, pass | own check, S13 layout |
| Control outputs known after reset | four-state | pass (RTL and netlist) | own check, S13 layout |
| Footprint of release 1.0 | outline, pins, supply pins, macros | all 69 pins and 10 macros as in 1.0 | own check, S13 layout |
| Spare cells | 400 to 600, at most 2% of cell area, every logic cell within 30 um of a cluster | 570 and 114 ties, 1.00%, farthest 26.8 um | own check, S13 layout |

Release 1.2 was held to these bars, against 1.1:

| Figure | Bar | 1.1 (S10) | 1.2 (S13) |
|---|---|---|---|
| Hold at FF, func and shift (sign-off) | at least +5 ps | +7.7 ps | +5.9 ps, +6.3 ps |
| Setup at SS (sign-off) | at least +20 ps | +40.4 ps | +53.8 ps |
| Hold buffers, of them on scan links | at most 500, 16 | 1,086, 16 | 135, 6 |
| Flow's hold against sign-off, 100 worst ends | within 1 ps | 4.5 ps | 0.70 ps |
| Register clock spread at SS | at most 26.2 ps | 24.8 ps | **31.8 ps, open** |
| SLVT share | at most 13.4% | 13.4% | 11.8% |
| Clock buffers, placed cells | | 667, 50,539 | 527, 49,850 |
| Leakage, power at TT (estimate) | reported | 1.41 mW, 70.2 mW | 1.40 mW, 70.1 mW |
| Spares' share of leakage and power at TT | reported | none | 0.8 uW, 0.08 mW |

The hold difference that release 1.1 covered with a 12 ps aim was the
router's own extraction: it spreads a net's resistance differently from the
extractor that sign-off runs, and read the worst hold ends up to 4.5 ps
better. Loading two corners in one session changed nothing. The flow now
repairs hold on an extraction made as sign-off makes it, at one aim of 6 ps
for every end, and its final timing agrees with sign-off to 0.70 ps on the
100 worst ends ([runs/h1-hold-extraction.rst](runs/h1-hold-extraction.rst)).
The SLVT share rose at 1.1 because the repair after the tree started from a
worse miss (a clock gate's test enable), and the clock buffers because the
tree builder made smaller leaves on the new placement
([runs/v1-slvt-and-clock-buffers.rst](runs/v1-slvt-and-clock-buffers.rst)).
With the spares in the placement the tree builder made a different tree (527
buffers), whose gated branches end 31.8 ps apart at SS. Three attempts did
not bring the spread under 26.2 ps, so it stays open
([runs/k1-spares-clock-spread.rst](runs/k1-spares-clock-spread.rst)).

Sign-off checks that had nothing to judge, with the reasons that signoff
gives: `frozen` (the release configuration freezes nothing; the ECO
configuration does), `antenna` (the kit has no antenna rules), `rebuilt` (no
committed view is listed for rebuilding, since the hand-off views are built,
not committed), `levels` (no macro is a hardened block of the project) and
`faults` (no planted fault is listed).

Open and known weaknesses:

- The register clock spread at SS is 31.8 ps against the bar of 26.2 ps
  that release 1.0 held, after three attempts (runs K1 to K3). No sign-off
  check fails on it.
- An edge that falls exactly between two 2x2 bins, such as a step whose
  first bright column or row is even, gives the structure tensor no
  gradient, so the pairs around it are classed as a flat area and
  interpolated with the flat-area kernels (specification, Structure tensor;
  design review R18). The model case `edges` shows it.
- Three mutants in `rmsc_ingress` (PDAF read enable) survive the bench,
  because the flags of a stripe's row 0 reach no output port. Two checks
  bound to the RTL in `make review-faults` catch all three, but signoff's
  bench does not take a check bound into the design, so they count as
  survivors there.
- The router's timer reads the buffer that drives an SRAM clock pin up to
  0.7 ps faster than sign-off's timer on the same parasitics, so the flow
  reads hold at SRAM inputs up to 0.7 ps better than sign-off. That is the
  whole of the difference left on the 100 worst hold ends, and the worst
  hold end of 1.2 is an SRAM enable (+5.9 ps at sign-off).
- The spare flops stand on no scan chain and are not scan-tested.
- The ECO flow of the release commit 298f3ac overwrites the frozen check's
  start when it builds the variant's views, and stops; use it from commit
  4ad308f on (run E2). The ECO's own checks cover the changed function only
  through `equiv` and `rtl`, since the bench knows the released function.
- Power (70.1 mW, run S13) is an estimate: the SRAMs' figures are the
  specification's assumed values on top of their models' typical views.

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
The rehearsal on the layout of release 1.2 (run E2,
[runs/e1-eco-rehearsal.rst](runs/e1-eco-rehearsal.rst)) put a stripe-error
flag on the east port with ten spares from six clusters (nine gates and a
flop), moved and resized no cell, rerouted 27 nets with no router marker and
kept the slack of the release (+53.8 ps setup, +6.2 ps hold). Its sign-off
ended in SIGNOFF PARTIAL: every check it ran passed (24), and it left out
`bench`, `gatesim`, `coverage`, `mutants` and `goals`, which judge the
released function. E2 used the ECO flow of commit 4ad308f, which keeps the
frozen check's start at the release when the variant's views are built; in
the flow of the release commit 298f3ac that step overwrote the start and
stopped `make eco`. The ECO is ready for use from commit 4ad308f on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table, the table
of taps by kernel entry and the cases are current, shows the class checks of
the edge cases (design review R18, R19) failing without their class
difference, runs `signoff run signoff/rmsc.toml --only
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
run signoff/rmsc.toml` (about 20 minutes), the comparison of the flow's hold
with sign-off's on the 100 worst ends (`make hold-terms`, and
`make hold-terms-fails`, which shows it failing on the router's own
extraction) and the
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
`make table-compat` (kernel tables of release 1.0 on the present RTL),
`make handoff`, and `make eco` and `make eco-signoff` (the metal-only ECO). Every result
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
