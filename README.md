# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor: it turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro with ten SRAM macros, signed off on one layout
at two speed grades: 1.1 GHz (909 ps, `signoff/rmsc.toml`) and 1.25 GHz
(800 ps, `signoff/rmsc_1250mhz.toml`) for the sensor's 12-frame-per-second
mode. The specification is [doc/spec.rst](doc/spec.rst), the port-level
description [doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Floorplan of the routed rmsc](doc/floorplan.png)

*Floorplan of the routed layout of release 1.3 (run S17), written by `make floorplan-picture`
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
| 1.3 | 8115cbf | 14 | S17, S18 | S18 | 1.25 GHz: SIGNOFF PASS, 28 checks; 1.1 GHz: SIGNOFF PASS, 28 checks (S17); release runs (S18, `--release`): 1.25 GHz SIGNOFF PASS, 29 checks; 1.1 GHz SIGNOFF PASS, 29 checks | three `rmsc_ingress` mutants survive; power an estimate |

To rebuild a release, clone the repository, check out the release's commit
and run `make signoff` with an empty `build/`. For release 1.0 that is
`git checkout da3f116`, then `make signoff`, which rebuilds the 12-tap layout
of runs S7 and S8 and its views. Release 1.2 stays the 1.1 GHz release of the
RTL of 1.1; release 1.3 serves both grades with the RTL frozen at b984873.

## Status

**Release 1.3** is commit 8115cbf, which adds the record of run S17 to
`runs/signoff.csv` to the RTL, constraints and flow of commit a346e3a. Run
S17, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of a346e3a,
built the layout, ran both sign-off configurations on it, compared the flow's
hold with sign-off's, ran the project's own checks and built and read back
the hand-off views: SIGNOFF PASS at both grades (28 checks each, the record written), the hold comparison (0.10 ps on the 100 worst ends), the own checks and the hand-off pass. Run S18, `make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean checkout of 8115cbf, rebuilt the layout and ran `signoff run --release` of both grades on it: 1.25 GHz SIGNOFF PASS with 29 checks (the record among them), 1.1 GHz SIGNOFF PASS, 29 checks; the hold comparison (0.10 ps), the own checks and the hand-off pass, and `make signoff` exits 0. The RTL adds three pipeline
stages for the 1.25 GHz grade (specification, Speed grades), with a latency
of 23 cycles, on the outline, pins, supply pins and macro places of release
1.0, with the spare cells and the metal-only ECO flow of 1.2, rehearsed again
at 800 ps in run E3. Every bar of the release holds; what stays open is
listed under the weaknesses below. Figures come from run S17 on commit
a346e3a, whose layout S18 rebuilt byte for byte from 8115cbf
([runs/s17-release-1-3.rst](runs/s17-release-1-3.rst),
[runs/index.rst](runs/index.rst)).

| Target (statement of work, and the 1.25 GHz limits) | Limit | 1.25 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 12 of 12 runs | 12 of 12 runs | S17 |
| Sustained input rate, pixel rate | 2 pixels per clock; 2.47 Gpixel/s at 1.25 GHz | 2.0, 2.5 Gpixel/s | 2.0, 2.2 Gpixel/s | S17 |
| Latency, constant | at most 40 cycles | 23 in every run (18.4 ns) | 23 (20.9 ns) | S17 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | S17 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | S17 |
| Setup at SS, hold at FF, both modes | no negative slack | +37.8 ps, +6.2 ps | +146.8 ps, +6.2 ps | S17 |
| Port skew (sign-off's `port_skew_ns`), clock slew | 5% of the period or 30 ps (sign-off, ASAP7), 60 ps | 12.0 ps, 33.1 ps | 12.0 ps, 33.1 ps | S17 |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | S17 |
| DRC, LVS, routing | clean | pass (the deck on 79 of 392 windows, as sign-off runs it), 0 router markers | same layout | S17 |
| Static IR drop, worst rail | 2% per rail | 1.44% VDD, 1.20% VSS (at 800 ps) | 1.27% VDD, 1.05% VSS | S17 |
| Taps per kernel | 16 planned, 12 to 16 accepted | 14 | 14 | T13 to T16 |
| Placed cells | about 50,000 | 54,097 (53,425 without spares) | same layout | S17 |
| Outline | 2:1, 54% at the freeze, 37,035 to 37,036 um2 | 272.16 x 136.08 um, 37,035.5 um2 | same | S17 |
| SLVT share | at most 28% | 12.9% | same layout | own check, S17 |
| Bit slices | every register within 1 um | all 5,454 on their sites | same layout | own check, S17 |
| Scan chains, scan shift | eight, balanced, own columns; all flops, no SRAM enable | 1,467 to 1,468 flops each, all 11,741 shifted, pass | same layout | own check, S17 |
| Control outputs known after reset | four-state | pass (RTL and netlist) | same | own check, S17 |
| Footprint of release 1.0 | outline, pins, supply pins, macros | all 69 pins and 10 macros as in 1.0 | same | own check, S17 |
| Spare cells | 400 to 600, at most 2% of cell area, every logic cell within 30 um of a cluster | 560 and 112 ties, 0.88%, farthest 28.2 um | same | own check, S17 |

The port skew is sign-off's figure `port_skew_ns` under both grades: the
largest distance, over every mode and corner, between the clock arrival at a
register on a port path and the mean register clock arrival. Release 1.2's
was 20.9 ps by that definition (runs S13 and S14); the 9.5 ps that its README
gave was the func mode at SS alone.

Release 1.3 was held to these bars, against 1.2:

| Figure | Bar | 1.2 (S13) | 1.3 (S17) |
|---|---|---|---|
| Setup at SS, 1.25 GHz (sign-off) | at least +10 ps at 800 ps | (not run) | +37.8 ps |
| Hold at FF, func and shift (sign-off) | at least +5 ps | +5.9 ps, +6.3 ps | +6.2 ps, +6.2 ps |
| Hold buffers, of them on scan links | at most 500, 16 | 135, 6 | 176, 12 |
| Flow's hold against sign-off, 100 worst ends | within 1 ps | 0.70 ps | 0.10 ps |
| Register clock spread at SS | at most 26.2 ps | 31.8 ps | 22.6 ps |
| SLVT share | at most 28% | 11.8% | 12.9% |
| Leakage at TT | at most 1.68 mW | 1.40 mW | 1.41 mW |
| Power at TT on the workload (estimate) | reported | 70.1 mW at 909 ps | 82.8 mW at 800 ps, 73.0 mW at 909 ps |
| Placed cells with and without spares, utilization | reported | 49,850 and 49,166, 58.5% | 54,097 and 53,425, 60.9% |
| Clock buffers | reported | 527 | 591 |

The SLVT cells by unit on the layout of S17 (`make unit-report`), where the
repair put them:

| Unit | SLVT cells | Share | Why |
|---|---|---|---|
| `u_ktable` | 754 of 2,136 | 35.3% | the kernel entry register drives the 28 products of S18 through its buffers, the worst path of the block (+11 ps at placement) |
| `u_tensor` | 1,717 of 11,265 | 15.2% | gradient products at S7 and the classifier's byte products at S11 |
| `u_interp` | 1,580 of 10,805 | 14.6% | the products at S18, behind the entry and the taps |
| `u_window` | 2,717 of 21,635 | 12.6% | the mean products at S8 after the reciprocal lookup, and the newest column's sums into the half sums |
| `u_egress` | 12 of 99 | 12.1% | the east port's 450 ps output budget |
| `u_linebuf`, `u_ingress`, `u_flags`, `u_config` | 202 of 6,739 | 3.0% | SRAM address and write paths with slack |
| clock tree, spares, others | 16 of 1,418 | 1.1% | the tree and the spares are LVT |

Leakage at TT is 1.41 mW on this layout, against 1.40 mW at 1.2 with a share
of 11.8%: the added stages took the repair's SLVT share at placement from
17.7% (run G1, the 1.2 RTL at 800 ps) to 10.5%, and the tree and routed
repair added the rest.

At 800 ps the RTL of release 1.2 placed 22.8 ps short with 17.7% SLVT, its
200 worst paths all logic depth in the window's group sums, the tensor's
column-sum update and classifier, and the multiply-accumulate
([runs/g1-placement-800.rst](runs/g1-placement-800.rst)). Through the tree it
ended 98 ps short, from `scan_en`, which the layout leaves free and timed at
the functional period; it now has four cycles there, as sign-off's mode
shift allows. Three stages (window, classifier, multiply-accumulate) and the
column-sum half selected a beat ahead placed the 1.3 RTL at +11.2 ps
([runs/g3-rtl-1-3.rst](runs/g3-rtl-1-3.rst)). The register clock spread,
31.8 ps in 1.2, measured 20.4 ps on the 1.2 RTL routed at 800 ps and 22.6 ps
on the release layout; placing the clock gates at their registers' centre
(run K4) and a tighter skew bound (run K5) both made it worse
([runs/g2-clock-spread-800.rst](runs/g2-clock-spread-800.rst)). The first
whole sign-off (run S16) failed the 1.25 GHz grade's power check on a
workload run at 909 ps, the spare reach by 0.7 um and the hand-off SDC of
both grades; each was fixed ([runs/s16-first-signoff-1-3.rst](runs/s16-first-signoff-1-3.rst)).
The mean register clock insertion at SS rose from 242 ps (1.2) to 315 ps at
sign-off, with 591 clock buffers against 722 in run G4, which differs from
S17 only in how the spares are laid; the cause was not traced, and it moves
no bar.

Sign-off checks that had nothing to judge, with the reasons that signoff
gives: `frozen` (the release configurations freeze nothing; the ECO
configurations do), `antenna` (the kit has no antenna rules), `rebuilt` (no
committed view is listed for rebuilding, since the hand-off views are built,
not committed), `levels` (no macro is a hardened block of the project) and
`faults` (no planted fault is listed).

Open and known weaknesses:

- Three mutants in `rmsc_ingress` (PDAF read enable) survive the bench,
  because the flags of a stripe's row 0 reach no output port. Two checks
  bound to the RTL in `make review-faults` catch all three, but signoff's
  bench does not take a check bound into the design, so they count as
  survivors there.
- An edge that falls exactly between two 2x2 bins, such as a step whose
  first bright column or row is even, gives the structure tensor no
  gradient, so the pairs around it are classed as a flat area and
  interpolated with the flat-area kernels (specification, Structure tensor;
  design review R18). The model case `edges` shows it.
- The module ports between units keep the stage numbers of release 1.2
  (`s9_pair_valid`, `s13_pair`, `s16_entry`, `s20_pixel`), because the unit
  benches connect by name and may change only their depth constants; the
  specification's stage table gives their stages in 1.3.
- The clock insertion delay at SS rose by 73 ps from 1.2 (see above). The
  port budgets count from the built tree, so the hand-off SDC and Liberty
  views carry it, but a parent that balanced its tree to 1.2's insertion
  must take the difference (integration guide, Changes from release 1.2).
- Sign-off holds `scan_en` constant in both modes (0 in func, 1 in shift),
  so no check times a change of it. The layout's constraints give its paths
  four cycles of the functional clock (their comment says, wrongly, that
  mode shift times them; the comment stays until the layout's inputs next
  change), and its arc into the block is 295 ps at SS (102 ps in 1.2).
  Change `scan_en` only with the clock stopped or that far ahead of an edge
  (integration guide, Port timing). The multicycle has no proof or bench
  assertion of its own.
- The hand-off views of release 1.3 read back hold in mode shift at FF as
  +8.5 ps where sign-off reads +6.2 ps on the same layout: holding `scan_en`
  at 1 held the clock gates' test enable at 1, and the kit's clock gate then
  passes no rising edge in OpenSTA, so every register behind a gate went
  untimed. The views now hold those pins at 0 and read sign-off's port
  slacks to 0.01 ps (run H2, integration guide, Hand-off views).
- The spare flops stand on no scan chain and are not scan-tested.
- Power (82.8 mW at 800 ps, 73.0 mW at 909 ps, run S17) is an estimate: the
  SRAMs' figures are the specification's assumed values on top of their
  models' typical views.
- On the layout of an ECO the own scan checks fail, since a new register
  stands on a spare flop on no chain, and the spare reach falls (60.7 um
  after the seven clusters of run E3); both stay listed in run E3.

## Hand-off

`make handoff`, after `make layout`, writes the hand-off views into
`build/rmsc/handoff/` and reads each back: the GDS, the LEF abstract, Liberty
timing models at SS and FF, the netlist with and without physical cells, SPEF
at SS and FF, stand-alone SDC for each grade's functional mode, the scan shift
and capture modes and each corner (`rmsc_func1250_*.sdc`, `rmsc_func1100_*.sdc`,
`rmsc_shift_*.sdc`, `rmsc_capture_*.sdc`), and the slice script with its sites.
`make handoff-compare` holds the views' worst port slacks against sign-off's
on the same layout, at most 1 ps above them. [doc/integration.rst](doc/integration.rst) is the guide for
placing the block in a chip: pins, power, clock, port timing and latency,
bring-up and scan. `make signoff` ends with `make handoff` and the comparison.

## Metal-only ECO

A late fix can be made on the spare cells of a routed release without
touching its base layers. The change is an RTL patch in `eco/`; after
`make layout`, `make eco` applies it to a copy of `rtl/`, synthesizes the
copy, maps the changed logic onto free spares, reroutes only the touched
nets and writes the DEF, GDS and hand-off views of a flow variant `eco`, and
`make eco-signoff` runs `signoff/rmsc_1250mhz-eco.toml`, which times the
change at 800 ps under the 1.25 GHz limits and holds the layout to the
release in a `[frozen]` table (`ECO_CONFIG=signoff/rmsc-eco.toml` gives the
1.1 GHz one). `make eco-own-checks` runs the project's own checks on the
changed layout, `make eco-slack-change` compares every end's slack at
sign-off before and after, and `make eco-trace ECO_TRACE_ENDS=...` reports
named hold paths arc by arc on both layouts. [doc/eco.rst](doc/eco.rst) is
the guide. The rehearsal on the layout of release 1.3 (run E3, [runs/e3-eco-rehearsal-800.rst](runs/e3-eco-rehearsal-800.rst)) set the east packet flag after a stripe error with 13 spares from seven clusters (12 gates and a flop), moved and resized no cell, rerouted 39 nets with no router marker and kept the worst slacks of the release at 800 ps (+37.7 ps setup, +6.2 ps hold at sign-off). Its sign-off at 800 ps ended in SIGNOFF PARTIAL, 24 passed, leaving out `bench`, `gatesim`, `coverage`, `mutants` and `goals` by name, which judge the released function. Of every end, the worst did not move, the nets that the patch taps lost up to 84 ps of setup slack (over 187 ps left), and every input's hold fell by under 1 ps, because sign-off's reference register for the port budgets moved to another one as the mean arrival moved by 0.002 ps. The own checks on the changed layout passed five of eight: the scan checks miss the new register, which stands on a spare flop on no chain, and the spare reach is 60.7 um once seven clusters gave cells. The rehearsal on release 1.2 is run E2 ([runs/e1-eco-rehearsal.rst](runs/e1-eco-rehearsal.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table, the table
of taps by kernel entry and the cases are current, shows the class checks of
the edge cases (design review R18, R19) failing without their class
difference, runs the unit benches (`make unit-benches`; each bench holds its
unit's pipeline depth and fails with another), runs `signoff run
signoff/rmsc.toml --only lock,design,bench,coverage,mutants`, shows each design-review case failing on
a broken copy of the RTL (`make review-faults`), runs the bench with the
kernel tables of release 1.0 and shows that check failing on a wrong expected
pixel, takes the design through synthesis,
floorplan, placement and scan stitching, checks the floorplan and scan
targets, runs early sign-off of both grades on the synthesized netlist and
the placed layout, and proves the placed netlist equal to the RTL. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the GDS
(`make layout`, about 15 minutes on 8 threads), then runs the whole `signoff
run` of both grades on it, `signoff/rmsc_1250mhz.toml` and then
`signoff/rmsc.toml` (about 30 minutes each), the comparison of the flow's hold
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
`make handoff`, `make unit-benches`, and `make eco`, `make eco-signoff`,
`make eco-own-checks` and `make eco-slack-change` (the metal-only ECO). The
layout is timed at 800 ps (`constraints/rmsc_1250mhz_func.sdc`, which sets
the period and reads `constraints/rmsc_func.sdc`, the 1.1 GHz grade's). Every result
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
| `constraints/` | SDC by mode (`func` of each grade, `shift`) and the layout's SDC |
| `flow/`, `scripts/` | layout settings and scripts (floorplan, pins, macros, grid, scan) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface description, integration guide with its pin table, review table, floorplan picture |
| `eco/` | ECO patch and the scripts that map it onto spares and reroute it |
| `runs/` | run table and records |
