# Sundial-RMSC

Sundial-RMSC (`rmsc`) is the Tetra2 remosaic engine of a 200-megapixel image
sensor. It turns stripes of the Tetra2 mosaic, two pixels per clock, into a
Bayer mosaic at full resolution, with phase-detection pixels patched and each
output pixel interpolated by a kernel chosen from the local structure tensor.
It is one flat ASAP7 hard macro with ten SRAM macros and one layout for two
speed grades: 1.1 GHz (909 ps, `signoff/rmsc_compact.toml`) and 1.25 GHz
(800 ps, `signoff/rmsc_compact_1250mhz.toml`). The specification is
[doc/spec.rst](doc/spec.rst), the port-level description
[doc/interface.rst](doc/interface.rst), the guide for placing the block
[doc/integration.rst](doc/integration.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst).

![Floorplan of release 2.0](doc/floorplan.png)

*Routed layout of release 2.0 (run S26) by unit, written by
`make floorplan-picture` (`scripts/floorplan_picture.py`).*

## Release 2.0

Release 2.0 is a compact derivative for a slot of 31,000 um2 and a base-layer
respin of the function of release 1.5. The RTL is frozen at commit 04331e3,
where `rtl/` and `model/` take the `DEFECT` change of 1.5, and the
synthesized netlist is proved equal to 1.5's patched RTL
(`make rtl-freeze-equivalence`). The die is 248.40 x 124.20 um (30,851.3 um2),
the largest 2:1 die on the row grid inside the slot. Its outline, pins and
macro places are new, so 2.0 is not a drop-in for a chip that placed 1.x
(integration guide, Release 2.0).

Only the verdict SIGNOFF PASS of `signoff` signs a configuration off. Run S26
is `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 381398f,
and run S27 `make signoff SIGNOFF_ARGS=--release` on a clean clone of the
release commit 5ccdefa, which builds the same layout. Every figure below
comes from that layout.

| Target | Limit | 1.25 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Sign-off with the release bars, modes func, shift and capture | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | S27 |
| Bench, twelve runs, every east beat as the model | pass | 12 of 12 | 12 of 12 | S26 |
| Input rate, pixel rate | 2 pixels per clock; 2.47 Gpixel/s at 1.25 GHz | 2; 2.5 Gpixel/s | 2; 2.2 Gpixel/s | S26 |
| Latency, constant | at most 40 cycles | 23 | 23 | S26 |
| Taps per kernel | 16 planned, 12 to 16 accepted | 14 | 14 | T13 to T16 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | S26 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29, 18 | 29, 18 | S26 |
| Setup at SS | +10 ps at 800 ps, 0 at 909 ps | +31.0 ps | +140.0 ps | S26 |
| Hold at FF, every mode | +5 ps | +6.1 ps | +6.1 ps | S26 |
| Clock insertion at SS, mean and spread | 266 ps, 26.2 ps | 252.0, 23.0 ps | same layout | S26 |
| Hold buffers, on scan links | 500, 16 | 340, 9 | same layout | S26's DEF, `make hold-report` |
| Port skew, clock slew | 5% of the period, 60 ps | 13.4, 32.9 ps | 13.4, 32.9 ps | S26 |
| Gate-level bench, equivalence, RTL match | pass | pass | pass | S26 |
| DRC, LVS, router markers | clean, clean, 0 | clean, clean, 0 | clean, clean, 0 | S26 |
| Static IR drop, VDD and VSS | 2% per rail | 1.28%, 1.00% | 1.13%, 0.88% | S26 |
| SLVT share, leakage at TT | 28%, 1.68 mW | 12.9%, 1.42 mW | 12.9%, 1.42 mW | S26 |
| Placed cells | about 50,000 (within 10%) | 55,662, +11.3%, missed | same layout | S26 |
| Outline, utilization at the floorplan | 2:1, at most 31,000 um2 | 30,851.3 um2, 68.9% | same layout | S26 |
| Bit slices | every register within 1 um of its site | 5,454 of 5,454 | same layout | S26 |
| Scan chains, scan shift, reset | 8 balanced chains, known outputs | 11,802 flops, pass | same layout | S26 |
| Spare cells | 400 to 600, 2% of cell area, 30 um reach | 500, 0.78%, 23.7 um | same layout | S26 |
| Power at TT on the workload (estimate) | reported | 83.6 mW | 73.7 mW | S26 |
| Hand-off views against sign-off | at most 1 ps above | none above; netlist within 0.01 ps | the same | S26 |

## Releases

Each release is named by its commit, and the repository carries no tags.
[doc/releases.rst](doc/releases.rst) gives each release's changes, its bars
against the release before and its open items.

| Release | Commit | Die (um) | Runs | Verdict |
|---|---|---|---|---|
| 1.0 | da3f116 | 272.16 x 136.08 | S7, S8 | SIGNOFF PASS at 1.1 GHz, `TAPS` = 12 |
| 1.1 | 3b16783 | 272.16 x 136.08 | S11, S12 | SIGNOFF PASS at 1.1 GHz, 14 taps |
| 1.2 | 298f3ac | 272.16 x 136.08 | S14, S15 | SIGNOFF PASS at 1.1 GHz, spare cells |
| 1.3 | 8115cbf | 272.16 x 136.08 | S17, S18 | SIGNOFF PASS at both grades |
| 1.4 | 12bd6de | 272.16 x 136.08 | S20, S21 | SIGNOFF PASS at both grades, mode capture |
| 1.5 | 90ee5b4 | 272.16 x 136.08 | S23, S24 | SIGNOFF PASS at both grades, metal-only `DEFECT` |
| 2.0 | 5ccdefa | 248.40 x 124.20 | S26, S27 | SIGNOFF PASS at both grades, compact slot |

To rebuild a release, check out its commit and run `make signoff` with an
empty `build/` (doc/releases.rst, Rebuilding a release).

## Building and testing

The test command, which CI runs through `.ci/run` (`scripts/ci.py` lists its
steps), is

    make ci

It runs the model's self-test and the unit benches, checks that the generated
files are current and that `rtl/` is 1.5's patched RTL, runs `signoff run`
with `--only lock,design,bench,coverage,mutants`, shows each design-review case
and each class check failing on a broken input, takes the design through
synthesis, floorplan, placement and scan stitching, checks the floorplan of
the compact outline, runs early sign-off of both grades on the synthesized
netlist and the placed layout, and proves the placed netlist equal to the RTL.
It ends with a line `N passed, N failed`.

`make signoff` rebuilds release 2.0 from a clean checkout: the layout of the
flow variant `compact` to the GDS (`make layout`, about 7 minutes on 8
threads), the whole `signoff run` of both configurations side by side, the
hold comparison with sign-off (`make hold-terms`), the project's own checks
(`make own-checks`), the RTL freeze and its proof, the hand-off views
(`make handoff`) and their comparison with sign-off (`make handoff-compare`).
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make eco`
makes a metal-only change on the spares ([doc/eco.rst](doc/eco.rst)),
rehearsed on 2.0 in run E9. Every result goes to `build/`, and a stage runs
again only when the content of its inputs changes. Run records are in
[runs/index.rst](runs/index.rst).

## Open items

- The placed cells miss the outline check's 10% around the 50,000 of the
  statement of work by 1.3% (55,662). At this density the timing-driven
  placement adds about 4,300 buffers and inverters on long and heavily loaded
  nets, and three attempts brought the count down only from 56,371 to 55,662
  (runs P6, C4 and C5, runs/s25-compact-closure.rst).
- The slot sets the die, so the synthesized cells and the macros start at
  68.9% of the core, where the statement of work gives 54%. The slice bands
  are 77.4% full, above the aim of about 70% (design review C2, run F2).
- Three mutants in `rmsc_ingress` (PDAF read enable) survive the bench in
  every release, because the flags of a stripe's row 0 reach no output port.
  Checks bound to the RTL in `make review-faults` catch all three.
- An edge exactly between two 2x2 bins, or along a defective column, is
  classed as a flat area (design review R18 and D1).
- At-speed tests are supported as launch-on-capture only (integration guide,
  Scan).
- Power is an estimate, because the SRAMs' figures are the specification's
  assumed values.

## Tools

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform in `/opt/orfs/flow`, Verilator, Python 3, and the team's synthesis,
layout, simulation and equivalence tools. [tools/README.rst](tools/README.rst)
names them, their versions and the step each one runs, and every command that
names them lives in `tools/`.
