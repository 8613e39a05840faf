# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor: it turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro with ten SRAM macros, signed off on one layout
at two speed grades: 1.1 GHz (909 ps, `signoff/rmsc.toml`) and 1.25 GHz
(800 ps, `signoff/rmsc_1250mhz.toml`) for the sensor's 12-frame-per-second
mode. Release 1.5 adds a defective-column register as a metal-only change
on the layout of release 1.4, signed off as `signoff/rmsc-eco.toml` and
`signoff/rmsc_1250mhz-eco.toml`. The specification is [doc/spec.rst](doc/spec.rst), the port-level
description [doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Floorplan of the routed rmsc](doc/floorplan.png)

*Floorplan of the routed layout of release 1.4 (run S20), the base layers of release 1.5, written by `make floorplan-picture`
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
| 1.4 | 12bd6de | 14 | S20 | S21 | 1.25 GHz: SIGNOFF PASS, 28 checks; 1.1 GHz: SIGNOFF PASS, 28 checks, modes func, shift and capture (S20); release runs (S21, `--release`): 1.25 GHz SIGNOFF PASS, 29 checks; 1.1 GHz SIGNOFF PASS, 29 checks | three `rmsc_ingress` mutants survive; power an estimate; at-speed capture not timed |
| 1.5 | 90ee5b4 | 14 | S23 | S24 | metal-only on the layout of 1.4, base DEF byte-identical to S20's; 1.25 GHz (`rmsc_1250mhz-eco`): SIGNOFF PASS, 29 checks (S23); 1.1 GHz (`rmsc-eco`): SIGNOFF PASS, 29 checks (S23); release runs (S24, `--release`): 1.25 GHz SIGNOFF PASS, 30 checks; 1.1 GHz SIGNOFF PASS, 30 checks | three `rmsc_ingress` mutants survive; power an estimate; 10,472 logic cells beyond 30 um of a complete spare cluster |

To rebuild a release, clone the repository, check out the release's commit
and run `make signoff` with an empty `build/`. For release 1.0 that is
`git checkout da3f116`, then `make signoff`, which rebuilds the 12-tap layout
of runs S7 and S8 and its views. Release 1.2 stays the 1.1 GHz release of the
RTL of 1.1; release 1.3 serves both grades with the RTL frozen at b984873,
and release 1.4 takes its place on a new layout with the same footprint, the
RTL renamed at b15a550. Release 1.5 is a metal-only change on the base
layers of 1.4: at its commit, `make signoff` rebuilds the base layout of 1.4,
checks that its DEF is byte for byte that of run S20 (`make base-identity`),
makes the change with `make eco` and signs the changed layout off at both
grades, and `make signoff-base` signs off the base layout as release 1.4, as
`make signoff` did at 12bd6de.

## Status

**Release 1.5** is commit 90ee5b4, which adds the record of run S23 to
`runs/signoff.csv` to the RTL patch, model patch, cases, constraints and flow
of commit ff862d8. It adds the register `DEFECT` at index 4 (specification,
section Defective column; interface description, Registers): every pixel of
one named stripe column is flagged like a PDAF pixel and patched from its
group. It is made in metal on the layout of release 1.4: the RTL and scripts
of 1.4 stay as they are, and the change is `eco/defect_column.patch` (RTL)
with `eco/defect_column_model.patch` (model and case generator), which
`make eco` applies to copies. Run S23, `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of ff862d8, rebuilt the base layout (its DEF
byte-identical to S20's), mapped the change onto 86 spares (11 flops, 75
gates) from the 20 clusters nearest it, rerouted 146 nets, and signed the
changed layout off at both grades with modes `func`, `shift` and `capture`:
SIGNOFF PASS at 1.25 GHz and at 1.1 GHz, 29 checks each with none left out, the record written; the own checks on the changed layout, the change's targets
(`make eco-changed-paths`), the hand-off views and their comparison with
sign-off pass. Run S24 signed the same layout off with `--release`:
SIGNOFF PASS at both grades with the release bars, 30 checks each (`record` passing) ([runs/s23-release-1-5.rst](runs/s23-release-1-5.rst)).
Figures of 1.5 come from run S23 on commit ff862d8 unless a row names another
run.

What 1.5 changes, against 1.4:

- `DEFECT`, index 4: bit 15 enables it and bits 9 to 0 name a stripe
  column. It has one copy and takes effect at once; every packet ends the
  active stripe, so no stripe that takes pixels can see a write, and the
  column match joins the flags at S3, the latest stage at which the last
  pixel beat of a stripe still sees the old value (design review D4). A
  defective column's bins drop out of the structure tensor, so an edge
  along it is classed flat over 13 pairs (design review D1, case
  `defects`).
- The ECO design's bench runs the eleven cases of 1.4 that never write
  index 4, unchanged, and the new case `defects` (design review D2); the
  model and the case generator of 1.5 are the patched copies.
- The mapper assigns each kind of spare by the Hungarian method over
  bounded pools of the nearest clusters (design review D3; `make eco-map`
  takes 2 to 3 minutes), checks each cut and each patched end in every
  state of its cone where that has at most 20 start points, charges a tap
  for the gates ahead of it, and splits a buffered net that would reach
  beyond 90 um ([runs/e5-defect-column-eco.rst](runs/e5-defect-column-eco.rst)).
- A real change takes its spares from the clusters nearest it, whatever
  spare reach is left; the own spare check on the changed layout reports
  that reach (88.6 um) and lists the 10,472 logic cells beyond 30 um as the
  capacity left for a later fix, which is not a bar of the change.
- The hand-off's port timing table gives `scan_en`'s margins in mode
  capture, the only mode that times it, and the growth of its setup arc is
  traced to an untimed four-cycle buffer tree and an earlier SRAM clock
  ([runs/k7-scan-en-arc.rst](runs/k7-scan-en-arc.rst)). The integration
  guide states the at-speed scheme: launch-on-capture only.

Every bar below holds at both grades, and no item is pending.

Release 1.5 was held to these bars on the changed layout, against the base
layout of 1.4:

| Figure | Bar | 1.4 (S20) | 1.5 (S23, S24) |
|---|---|---|---|
| Base layout against run S20 | DEF byte-identical | the same DEF | identical (`make base-identity`) |
| Sign-off, both grades, every check | SIGNOFF PASS | PASS, 28 checks (frozen not applicable) | PASS, 29 checks; `--release`: PASS, 30 checks |
| Setup at SS, 1.25 GHz (sign-off) | at least +10 ps at 800 ps | +43.2 ps | +43.2 ps (909 ps: +152.2 ps) |
| Hold at FF, func, shift and capture (sign-off) | at least +5 ps | +6.0, +6.0, +6.0 ps | +6.0, +6.0, +6.0 ps |
| Paths through the new logic: setup at SS, hold at FF, every mode (`make eco-changed-paths`) | +10 ps at 800 ps, +5 ps | no such path | +87.6 ps, +41.8 ps |
| Spares taken: flops, gates | at most 11, 80 | none | 11, 75 from 20 clusters |
| Cells added and removed (renamed flops), moved, resized (sign-off goals) | 11, 11, 0, 0 | not applicable | 11, 11, 0, 0 |
| Nets rerouted (sign-off's `nets_rerouted`) | reported | not applicable | 148 (146 routed by the change) |
| DRC, LVS, router markers | clean | pass (258 rules), pass, 0 | pass (258 rules), pass, 0 |
| Static IR drop at 800 ps, VDD and VSS | 2% per rail | 1.44%, 1.17% | 1.44%, 1.17% |
| SLVT share, leakage at TT | at most 28%, 1.68 mW | 14.9%, 1.43 mW | 14.9%, 1.43 mW |
| Bit slices | every register within 1 um | all 5,454 on their sites | all 5,454 on their sites |
| Footprint of release 1.0, control outputs known after reset | as 1.0; four-state | pass, pass | pass, pass |
| Scan chains, scan shift | all flops, no SRAM enable | 11,799, pass | 11,799, the 11 new registers among them, pass |
| Bench, gate-level bench | every run | 12 of 12; pass | 12 of 12 (`defects` for `packets`); pass on both netlists |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 29, 18 | 100%, 100%; 29, 18 |
| Hand-off views against sign-off's port slacks | at most 1 ps above | netlist 0.01 ps, models 0.2 to 2.3 ps below (S21) | netlist 0.01 ps, models 0.17 to 2.31 ps below |
| Spare reach left (reported, not a bar) | none for a change | 28.1 um | 88.6 um, 10,472 logic cells beyond 30 um |
| Clock insertion at SS, sign-off skew, port skew | reported | 238.9, 22.6, 14.6 ps | 239.0, 22.7, 14.6 ps |
| Power at TT on the workload (estimate) | reported | 83.0 mW at 800 ps, 73.2 mW at 909 ps | 83.0 mW, 73.2 mW |

**Release 1.4** is commit 12bd6de, which adds the record of run S20 to
`runs/signoff.csv` to the RTL, constraints and flow of commit 03f7f03. It is a
base-layer respin of 1.3 for test and hand-off, with the RTL of 1.3 under new
port names (frozen at b15a550 and proven equal to the RTL of 1.3 by
`make equivalence-1-3`). Run S20, `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of 03f7f03, built the layout and signed it off at both grades
with modes `func`, `shift` and `capture`: SIGNOFF PASS at 1.25 GHz and at
1.1 GHz, 28 checks each, the record written; the hold comparison (0.07 ps on
the 100 worst ends) and the own checks pass. Run S21, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of 12bd6de, rebuilt the same
layout (the DEF is identical to S20's) and passed sign-off with the release
bars at both grades, 29 checks each (`record` 19 of 19); the hold comparison
(0.07 ps) and the own checks pass ([runs/s20-release-1-4.rst](runs/s20-release-1-4.rst)).
Figures come from run S20 on commit 03f7f03 unless a row names another run.

What 1.4 changes, against 1.3:

- Mode `capture` at sign-off in both configurations: stuck-at capture on the
  200 MHz test clock with `scan_en` free, so every path from `scan_en` is
  timed at SS and FF (setup +840.3 ps, hold +6.0 ps at FF). The layout's
  four-cycle multicycle on `scan_en` (2,750 ps against capture's 3,000 ps)
  and its false path through the `scan_out` gates have capture as their
  proof, and their wrong comment is corrected. The hand-off views carry the
  capture SDCs.
- The 58 spare flops stand on the eight scan chains (1,474 or 1,475 flops
  each). The chains are now stitched after detailed placement, by the legal
  places (run S19). The ECO mapper keeps a spare flop's chain link and takes
  its spares from clusters whose loss keeps the spare reach (run E4).
- The clock tree is built of SLVT buffers, with pads in front of the
  earliest leaves after the tree and after routing. 1.3's insertion at SS,
  314.8 ps against 250.1 ps for the same RTL with the spares laid as in 1.2,
  came from the builder's first split, which sent the clock out and back to
  the window's clock gates, whose registers lie three levels and 165 ps below
  them ([runs/k6-clock-insertion.rst](runs/k6-clock-insertion.rst)). 1.4's is
  238.9 ps.
- The hand-off views time every register behind a clock gate in mode shift,
  name sign-off's reference register, and are compared with sign-off's port
  slacks by `make handoff-compare` ([runs/h2-handoff-views.rst](runs/h2-handoff-views.rst)).
- The ports between units carry the stages of the specification's stage
  table (`s10_pair_valid`, `s14_pair`, `s17_entry`, `s22_pixel` and the
  like).

| Target (statement of work, and the 1.25 GHz limits) | Limit | 1.25 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Bench matches the model bit for bit | every east beat | 12 of 12 runs | 12 of 12 runs | S20 |
| Sustained input rate, pixel rate | 2 pixels per clock; 2.47 Gpixel/s at 1.25 GHz | 2.0, 2.5 Gpixel/s | 2.0, 2.2 Gpixel/s | S20 |
| Latency, constant | at most 40 cycles | 23 in every run (18.4 ns) | 23 (20.9 ns) | S20 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | S20 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | S20 |
| Setup at SS, hold at FF, modes func, shift, capture | no negative slack | +43.2 ps; +6.0, +6.0, +6.0 ps | +152.2 ps; +6.0, +6.0, +6.0 ps | S20 |
| Port skew (sign-off's `port_skew_ns`), clock slew | 5% of the period or 30 ps (sign-off, ASAP7), 60 ps | 14.6 ps, 33.9 ps | 14.6 ps, 33.9 ps | S20 |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | S20 |
| DRC, LVS, routing | clean | pass (the deck's 258 rules), 0 router markers | same layout | S20 |
| Static IR drop, worst rail | 2% per rail | 1.44% VDD, 1.17% VSS (at 800 ps) | 1.27% VDD, 1.03% VSS | S20 |
| Taps per kernel | 16 planned, 12 to 16 accepted | 14 | 14 | T13 to T16 |
| Placed cells | about 50,000 | 54,565 (53,869 without spares) | same layout | S20 |
| Outline | 2:1, 54% at the freeze, 37,035 to 37,036 um2 | 272.16 x 136.08 um, 37,035.5 um2 | same | S20 |
| SLVT share | at most 28% | 14.9% | same layout | own check, S20 |
| Bit slices | every register within 1 um | all 5,454 on their sites | same layout | own check, S20 |
| Scan chains, scan shift | eight, balanced, own columns; all flops, no SRAM enable | 1,474 to 1,475 flops each, all 11,799 shifted, the 58 spare flops among them, pass | same layout | own check, S20 |
| Control outputs known after reset | four-state | pass (RTL and netlist) | same | own check, S20 |
| Footprint of release 1.0 | outline, pins, supply pins, macros | all 69 pins and 10 macros as in 1.0 | same | own check, S20 |
| Spare cells | 400 to 600, at most 2% of cell area, every logic cell within 30 um of a cluster | 580 and 116 ties, 0.91%, farthest 28.1 um | same | own check, S20 |

The port skew is sign-off's figure `port_skew_ns`: the largest distance, over
every mode and corner, between the clock arrival at a register on a port path
and the mean register clock arrival.

Release 1.4 was held to these bars, against 1.3:

| Figure | Bar | 1.3 (S17) | 1.4 (S20) |
|---|---|---|---|
| Setup at SS, 1.25 GHz (sign-off) | at least +10 ps at 800 ps | +37.8 ps | +43.2 ps |
| Hold at FF, func, shift and capture (sign-off) | at least +5 ps | +6.2, +6.2 ps, no capture mode | +6.0, +6.0, +6.0 ps |
| Mean register clock insertion at SS (`clock_latency_ns`) | at most 266 ps | 314.8 ps | 238.9 ps |
| Register clock spread at SS (`make clock-report`) | at most 26.2 ps | 22.6 ps | 21.9 ps |
| Clock tree power at TT on the workload (`clock_power_mw`) | reported | 5.46 mW at 800 ps | 5.42 mW at 800 ps, 4.77 mW at 909 ps |
| Hold buffers, of them on scan links | at most 500, 16 | 176, 12 | 160, 12 |
| Flow's hold against sign-off, 100 worst ends | within 1 ps | 0.10 ps | 0.07 ps |
| Hand-off views' worst port slacks against sign-off's | at most 1 ps above | shift hold +2.3 ps above (S17, traced in H2) | netlist within 0.01 ps, models 0.2 to 2.3 ps below (S21) |
| SLVT share | at most 28% | 12.9% | 14.9% |
| Leakage at TT | at most 1.68 mW | 1.41 mW | 1.43 mW |
| Static IR drop at 800 ps, VDD and VSS | 2% | 1.44%, 1.20% | 1.44%, 1.17% |
| Power at TT on the workload (estimate) | reported | 82.8 mW at 800 ps, 73.0 mW at 909 ps | 83.0 mW at 800 ps, 73.2 mW at 909 ps |
| Placed cells with and without spares | reported | 54,097 and 53,425 | 54,565 and 53,869 |
| Clock buffers | reported | 591 | 584, of them 32 pads |
| Port skew, both grades | reported | 12.0 ps | 14.6 ps |

The SLVT cells by unit on the layout of S20 (`make unit-report`), where the
repair put them:

| Unit | SLVT cells | Share | Why |
|---|---|---|---|
| clock tree | 542 of 622 | 87.1% | the tree's buffers are SLVT since 1.4 (run K6); the clock gates and the pads are LVT |
| `u_ktable` | 610 of 1,803 | 33.8% | the kernel entry register drives the 28 products of S18 through its buffers |
| `u_interp` | 1,961 of 10,847 | 18.1% | the products at S18, behind the entry and the taps |
| `u_tensor` | 1,966 of 11,390 | 17.3% | gradient products at S7 and the classifier's byte products at S11 |
| `u_window` | 2,852 of 21,872 | 13.0% | the mean products at S8 after the reciprocal lookup |
| `u_linebuf`, `u_config`, `u_flags`, `u_ingress`, `u_egress`, `u_reset`, others | 184 of 8,031 | 2.3% | SRAM address and write paths with slack; spares are LVT |

Of 8,115 SLVT cells, 542 are the clock tree's; the SLVT share of the
other cells is 14.0% (about 13.1% in 1.3), and leakage at TT rose by 0.02 mW.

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
- At-speed tests are supported as launch-on-capture only: `scan_en` settles
  low over a 200 MHz test cycle (mode capture), and the launch-to-capture
  paths at the grade's period are those of mode func. Launch-on-shift needs
  `scan_en` within one functional cycle, which is not timed, so it is not
  supported (integration guide, Scan).
- Hold at FF is +6.0 ps in every mode, 1.0 ps above the bar.
- `scan_en`'s setup arc into the block is 452.9 ps at SS in the timing
  model (1.3: 294.9 ps, 1.2: 101.8 ps), set at a line-buffer SRAM enable.
  The layout gives `scan_en` four functional cycles, so its buffer tree is
  not timed, and the SLVT tree of 1.4 clocks that SRAM 78.5 ps earlier
  ([runs/k7-scan-en-arc.rst](runs/k7-scan-en-arc.rst)). Mode capture, the
  only mode that times it, leaves 2.28 ns at SS, so no bar moves, but
  `scan_en` cannot change within a functional cycle.
- The padded Liberty models read port slacks up to 2.3 ps below sign-off's
  (run S21), which is on the safe side (integration guide, Hand-off views).
- `make equivalence-1-3` ended without an answer (exit 2, after 15 minutes)
  on a subtle planted fault in its trial of the checker, so only faults that
  show within a few cycles are known to be refuted; the release netlist
  itself is proven equal (exit 0).
- Power (83.0 mW at 800 ps, 73.2 mW at 909 ps, run S20) is an estimate: the
  SRAMs' figures are the specification's assumed values on top of their
  models' typical views.
- Release 1.5's change took 20 of the 58 spare clusters, so the complete
  clusters left reach every logic cell only within 88.6 um, and 10,472
  logic cells, all among the line buffers, lie beyond 30 um of one. A
  second metal-only change there takes farther spares and longer paths, and
  one of more than 47 flops cannot be made in metal (ECO guide, Release 1.5).
- The worst slew of the changed layout is 0.315 ns at SS against the limit
  of 0.32 ns, at a spare mux that the input register at the west edge drives
  about 150 um away (run E8).
- The mapper checks a cut in every state only where its cones have at most
  20 start points; the four flag registers' cones are larger and rest on
  random simulation until `equiv` at sign-off, which proves them. It weighs
  wire and the gates ahead of a tap, not slack.
- Case `defects` sees each column of the output region's edges through 1 to
  4 pairs, and the write in the packet right after a stripe's last pixel
  beat through exactly one pair; its generator raises the case length
  limit to 85,000 cycles for its nine stripes.
- One mutant of the 50 drawn lies in the new logic (bit 8 of
  `u_config.defect_column` stuck at 0 in its reset mux), and case `defects`
  catches it (run S24); the match and the flag OR drew none, so their
  mutants rest on the bench's runs alone.
- CI, with the early sign-off of both base grades and the ECO design's RTL
  bench on its twelve cases, took 18.1 minutes on an idle machine (17 steps
  passing at commit 90ee5b4) and 32.7 minutes beside a sign-off run.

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
touching its base layers. The change is an RTL patch in `eco/`, with a patch
to the model and the case generator when it changes the function; after
`make layout`, `make eco` applies them to copies of `rtl/` and `model/`,
synthesizes the copy, maps the changed logic onto free spares, reroutes only
the touched nets and writes the DEF, GDS, picture and hand-off views of a
flow variant `eco`. `make eco-signoff` runs `signoff/rmsc_1250mhz-eco.toml`
(`ECO_CONFIG=signoff/rmsc-eco.toml` for the 1.1 GHz grade), which holds the
layout to the release in a `[frozen]` table and, since release 1.5, runs
every check with the ECO design's own bench. `make eco-own-checks`,
`make eco-changed-paths` and `make eco-handoff-compare` judge the changed
layout, and `make eco-slack-change` and `make eco-trace` compare it with the
release. [doc/eco.rst](doc/eco.rst) is the guide. Release 1.5 is the first
change that the flow carries to SIGNOFF PASS (runs E5 to E8, S23 and S24);
the rehearsals E1 to E4 on releases 1.1 to 1.4 ended in SIGNOFF PARTIAL, by
design, without the bench checks ([runs/e4-eco-rehearsal-1-4.rst](runs/e4-eco-rehearsal-1-4.rst)).

![Changed layout of release 1.5](runs/s23_eco.png)

*The changed layout of release 1.5 (run S23, `make eco-picture`): the 146
rerouted nets in red and the 86 spare cells in use in blue, over the dimmed
layout of release 1.4.*

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, checks that the generated tap table, the table
of taps by kernel entry and the cases are current, that the cases of 1.5 are
those of the patched generator (`make eco-cases`), shows the class check of
case `defects` failing without its class difference, runs the ECO design's
RTL bench on its twelve cases, shows the class checks of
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

`make signoff` rebuilds everything from a clean checkout to the GDS of
release 1.5: the base layout (`make layout`, about 10 minutes on 8 threads),
its byte-for-byte check against run S20 (`make base-identity`, with
`make base-identity-fails`), the change (`make eco-final eco-picture`), then
the whole `signoff run` of both ECO configurations side by side,
`signoff/rmsc_1250mhz-eco.toml` and `signoff/rmsc-eco.toml` (each with modes
`func`, `shift` and `capture`), with the hand-off views of the changed layout
built meanwhile, then the project's own checks on the changed layout
(`make eco-own-checks`: scan shift through every chain, four-state reset,
SLVT share, bit slices, outline, pins and cell count, the footprint of
release 1.0, and the spare cells, with the reach left reported), the
change's targets (`make eco-changed-paths`: the spares taken and the slack
of every path through the new logic in every mode and corner, with
`make eco-changed-paths-fails`) and the views' comparison with sign-off
(`make eco-handoff-compare`, with `make eco-handoff-compare-fails`).
`make signoff-base` does for the base layout what `make signoff` did for
release 1.4: both base configurations, the hold comparison (`make
hold-terms`), the own checks, the hand-off views and their comparison. After a
change that moves the main figures, `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which the `record` check compares against. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make early`, `make equivalence`,
`make equivalence-1-3` (the synthesized netlist against the RTL of release
1.3, with `make equivalence-1-3-fails`),
`make floorplan-picture` (the picture above), `make pin-table` (the pin
table of [doc/integration.rst](doc/integration.rst)), `make hold-report`
(hold buffers by the path that each repairs), `make unit-report` (where the
classifier and the patch lie, what feeds them, and the wire by unit),
`make table-compat` (kernel tables of release 1.0 on the present RTL),
`make handoff`, `make unit-benches`, and `make eco`, `make eco-signoff`,
`make eco-own-checks`, `make eco-own-checks-fail`, `make eco-changed-paths`, `make eco-cases`, `make eco-edge-classes-fails`, `make eco-picture`, `make eco-handoff-compare` and `make eco-slack-change` (the metal-only ECO), and `make base-identity`. The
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
| `tests/` | generated stripe cases (`defects` from the generator of 1.5) and unit checks |
| `constraints/` | SDC by mode (`func` of each grade, `shift`) and the layout's SDC |
| `flow/`, `scripts/` | layout settings and scripts (floorplan, pins, macros, grid, scan) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface description, integration guide with its pin table, review table, floorplan picture |
| `eco/` | the change of release 1.5 (`defect_column.patch`, `defect_column_model.patch`), the rehearsal's `late_fix.patch`, and the scripts that map a patch onto spares, reroute it and check its paths |
| `runs/` | run table and records, the sign-off record `signoff.csv`, the checksum of run S20's DEF, layout pictures |
