=====================
Sundial-RMSC releases
=====================

Releases 1.0 to 1.5 of ``rmsc`` share one outline of 272.16 x 136.08 um
(37,035.5 um2), with the pins and macro places of release 1.0, so a chip that
placed 1.0 can take any of them. Release 2.0 is a derivative in a smaller slot
with its own outline. Each release is named by its commit, and the repository
carries no tags. The runs named below are listed in runs/index.rst, and each
has its record in ``runs/``. A figure in a table comes from the run named in
its column or row.

Rebuilding a release
====================

You rebuild a release from its own commit. Clone the repository, check out the
release's commit and run ``make signoff`` with an empty ``build/``:

.. code-block:: text

   git checkout da3f116
   make signoff

For release 1.0 this rebuilds the 12-tap layout of runs S7 and S8 and its
views. The same command at 3b16783, 298f3ac, 8115cbf or 12bd6de rebuilds
releases 1.1 to 1.4. Release 1.2 stays the 1.1 GHz release of the RTL of 1.1.
Release 1.3 serves both grades with the RTL frozen at b984873, and release 1.4
takes its place on a new layout with the same footprint, the RTL renamed at
b15a550.

Release 1.5 is a metal-only change on the base layers of 1.4. At its commit
90ee5b4, ``make signoff`` rebuilds the base layout of 1.4, checks that its DEF
is byte for byte that of run S20 (``make base-identity``), makes the change
with ``make eco`` and signs the changed layout off at both grades. At the same
commit, ``make signoff-base`` signs the base layout off as release 1.4, as
``make signoff`` did at 12bd6de.

At the commit of release 2.0, ``make signoff`` builds the compact layout and
signs it off at both grades. The configurations and make targets of 1.x that
no longer run there were removed with 2.0, and the locked limits files of 1.x
stay.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 10 7 14 12 49

   * - Release
     - Commit
     - ``TAPS``
     - Sign-off run
     - Release run
     - Grades
   * - 1.0
     - da3f116
     - 12
     - S7
     - S8
     - 1.1 GHz
   * - 1.1
     - 3b16783
     - 14
     - S11
     - S12
     - 1.1 GHz
   * - 1.2
     - 298f3ac
     - 14
     - S14
     - S15
     - 1.1 GHz
   * - 1.3
     - 8115cbf
     - 14
     - S17, S18
     - S18
     - 1.25 GHz and 1.1 GHz on one layout
   * - 1.4
     - 12bd6de
     - 14
     - S20
     - S21
     - 1.25 GHz and 1.1 GHz on one layout
   * - 1.5
     - 90ee5b4
     - 14
     - S23
     - S24
     - 1.25 GHz and 1.1 GHz, metal-only on the layout of 1.4

Release 1.0
===========

Release 1.0 is commit da3f116, which renews ``runs/signoff.csv`` from run S6,
the passing clean-checkout sign-off of 895d3f7. The RTL is frozen at commit
11dba70 with ``TAPS`` = 12, and the outline with it, which the locked limits
hold as a goal on die area.

Run S7 was ``make signoff`` on a clean clone of da3f116. It ended in SIGNOFF
PASS with 29 checks, the own checks passed and ``make handoff`` built and read
back every view. Its final DEF is byte for byte that of run S6. Run S8,
``signoff run signoff/rmsc.toml --release`` on the same layout, ended in
SIGNOFF PASS with the release bars (runs/s7-release.rst).

.. list-table:: Main figures of release 1.0 (run S7)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - S7
   * - Setup at SS, hold at FF, both modes (sign-off)
     - +29.8 ps, +5.0 ps
   * - Bench, latency
     - 10 of 10 runs, 21 cycles in every run
   * - Coverage, mutants
     - 100% lines, 100% branches, 29 of 30 and 18 of 20 control
   * - Port skew, clock slew
     - 9.6 ps, 31.7 ps
   * - Static IR drop
     - 1.27% VDD, 1.04% VSS
   * - Placed cells, SLVT share
     - 46,620, 10.9%
   * - Die, utilization at the floorplan
     - 272.16 x 136.08 um, 37,035.5 um2, 54.0%
   * - Bit slices, scan chains
     - all 4,704 on their sites, 1,170 to 1,171 flops each (9,365)
   * - Power at TT on the workload (estimate)
     - 69.4 mW, of which 47.7 mW macros

There is no release before 1.0. The closure work after run S5, the first
passing sign-off of a clean checkout, fixed three figures at their causes in
the layout scripts. The scan chains are ordered by the clock tree after it is
built, the SRAM clocks are balanced inside the tree behind lead chains, and
every stage estimates wires from the extraction rules (runs C1 to C3).

.. list-table:: Release 1.0 against run S5
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - S5
     - S7
   * - Hold buffers, of them on scan links
     - 4,701, 2,791
     - 378, 17
   * - Hold at FF (sign-off)
     - +2.9 ps
     - +5.0 ps
   * - Setup at SS (sign-off)
     - +18.9 ps
     - +29.8 ps
   * - Register clock spread at SS, FF
     - 62.1 ps, 38.0 ps
     - 26.2 ps, 19.9 ps
   * - SRAM clocks ahead of the register mean at SS
     - 21 to 78 ps
     - 55 to 73 ps
   * - Clock buffers, placed cells
     - 537, 50,777
     - 469, 46,620

Open at release:

- Hold at FF was exactly +5.0 ps, on an input of ``u_kt0`` from the
  configuration registers that the router's extraction read at +8.2 ps, so
  the repair's aim of 8 ps did not reach it (run S6).
- 17 scan links still carried a hold buffer (run S7).
- Three mutants in ``rmsc_ingress`` (PDAF read enable) survive the bench,
  because the flags of a stripe's row 0 reach no output port.
- The register clock spread of 26 ps at SS is the tree builder's own skew
  within ``-max_skew 25`` plus about 5 ps of routing. A bound of 10 ps cost
  setup and gained 2 ps (run C1).
- Power (69.4 mW, run S7) is an estimate, because the SRAMs' figures are
  the specification's assumed values.

Release 1.1
===========

Release 1.1 is commit 3b16783, which renews ``runs/signoff.csv`` from run S10
on commit 904be65. The RTL is frozen at commit 3c2b4e8 with ``TAPS`` = 14,
chosen from routed trials as the value whose cell count lies nearest the
planned 50,000 (runs T13 to T16, runs/t1-taps-trials.rst). The outline, pins
and macros are those of release 1.0, so 1.1 drops into a chip that placed 1.0.

Run S10 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 904be65.
It ended in SIGNOFF PASS with 28 checks, ``record`` writing the record. Run S11
was ``make signoff`` on a clean clone of 3b16783. Its final DEF is byte for
byte that of S10, and it ended in SIGNOFF PASS with 29 checks, the own checks and
the hand-off passing. Run S12, ``signoff run --release`` on the layout of S11,
ended in SIGNOFF PASS (runs/s10-release-1-1.rst).

Three changes of the flow came with 1.1:

- The outline is sized from the cell area frozen with it, so that the larger
  netlist keeps the die of 1.0.
- All logic is placed anew once the bit slices are fixed. This moved the
  classifier about 50 um east towards the row sums and kernel tables that it
  joins, and shortened the wiring by about 4% (runs/r4-unit-regions.rst).
- The routed repair aims data ends at 12 ps of hold and scan links at 8 ps,
  after sign-off read one path across two clock branches 3.7 ps under the
  router (runs/s9-hold-aim.rst).

Kernel tables written for release 1.0 match on the 14-tap RTL
(``make table-compat``, 4 of 4 cases, in CI on a clean clone of 21d4b28).

.. list-table:: Release 1.1 against the margins of release 1.0
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.0 (S7)
     - 1.1 (S10)
   * - Hold at FF, both modes (sign-off)
     - +5.0 ps
     - +7.7 ps
   * - Setup at SS (sign-off)
     - +29.8 ps
     - +40.4 ps
   * - Hold buffers, of them on scan links
     - 378, 17
     - 1,086, 16
   * - Register clock spread at SS (``make clock-report``)
     - 26.2 ps
     - 24.8 ps
   * - SLVT share, leakage at TT
     - 10.9%, 1.4 mW
     - 13.4%, 1.4 mW
   * - Coverage, mutants all and control
     - 100%, 29 of 30, 18 of 20
     - 100%, 29 of 30, 18 of 20
   * - Clock buffers, placed cells
     - 469, 46,620
     - 667, 50,539
   * - Port skew, clock slew
     - 9.6 ps, 31.7 ps
     - 12.9 ps, 27.4 ps
   * - Static IR drop
     - 1.27% VDD, 1.04% VSS
     - 1.27% VDD, 1.03% VSS
   * - Power at TT on the workload (estimate)
     - 69.4 mW
     - 70.2 mW

The SLVT share rose because the repair after the tree started from a worse
miss (a clock gate's test enable), and the clock buffers because the tree
builder made smaller leaves on the new placement
(runs/v1-slvt-and-clock-buffers.rst).

Open at release:

- The three ``rmsc_ingress`` mutants survive, for the reason given at 1.0.
- The hold aim of 12 ps on data ends costs 640 hold buffers (37 um2) over
  the aim of 8 ps, for a sign-off margin of 7.7 ps instead of 4.4 ps (runs
  S9 and HD). 16 scan links still carry a hold buffer (run S10).
- At 15 taps a trial missed setup by 26.9 ps on the path from ``scan_en`` to
  a clock gate's test enable (run T15). 14 taps did not need it mended.
- Power (70.2 mW, run S10) is an estimate.

Release 1.2
===========

Release 1.2 is commit 298f3ac, which adds to 05f16de the record of run S13
(commit 351fa94), the fixes below and the ECO flow, and changes no input of
the layout. The RTL is that of 1.1 (``TAPS`` = 14). Release 1.2 adds 57
clusters of spare cells on the outline, pins and macros of 1.0 and 1.1,
repairs hold on the extraction that sign-off uses, and comes with a
metal-only ECO flow.

Run S13 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
05f16de. It ended in SIGNOFF PASS with 28 checks, the own checks (the spare check among
them) and the hand-off passing. The project's hold comparison stopped on a gap
in its own script, because two of the 100 worst hold ends of mode ``func`` are
SRAM enables that mode ``shift`` does not time. Commit 2565b32 lets it pass
over such ends, and rerun on the S13 build it passed. Run S14 was
``make signoff`` on a clean clone of 298f3ac. Its final DEF is byte for byte
that of S13, and it ended in SIGNOFF PASS with 29 checks, with the hold
comparison, the own checks and the hand-off passing. Run S15,
``signoff run --release`` on the layout of S14, ended in SIGNOFF PASS
(runs/s13-release-1-2.rst).

What 1.2 changes, against 1.1:

- 570 spare cells and 114 ties in 57 clusters, every logic cell within
  30 um of a complete cluster (farthest 26.8 um, run S13).
- The routed layout is repaired for hold on an extraction made as sign-off
  makes it, at one aim of 6 ps for every end. The hold difference that 1.1
  covered with a 12 ps aim was the router's own extraction, which reads the
  worst hold ends up to 4.5 ps better (runs/h1-hold-extraction.rst).
- The hand-off SPEF is written with the extractor that sign-off uses, from
  commit 90b0c49. The views of S14 are the first built on it.
- The bench runs twelve cases, the ten of 1.1 and ``edges`` and ``masking``
  (design review R18, R19).
- The metal-only ECO flow, rehearsed on the layout of 1.2 in run E2: ten
  spares from six clusters, 27 nets rerouted with no router marker, the
  slack of the release kept, and SIGNOFF PARTIAL with every check that ran
  passing (runs/e1-eco-rehearsal.rst).

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bar
     - 1.1 (S10)
     - 1.2 (S13)
   * - Hold at FF, func and shift (sign-off)
     - at least +5 ps
     - +7.7 ps
     - +5.9 ps, +6.3 ps
   * - Setup at SS (sign-off)
     - at least +20 ps
     - +40.4 ps
     - +53.8 ps
   * - Hold buffers, of them on scan links
     - at most 500, 16
     - 1,086, 16
     - 135, 6
   * - Flow's hold against sign-off, 100 worst ends
     - within 1 ps
     - 4.5 ps (run H1)
     - 0.70 ps
   * - Register clock spread at SS
     - at most 26.2 ps
     - 24.8 ps
     - 31.8 ps, open
   * - SLVT share
     - at most 13.4%
     - 13.4%
     - 11.8%
   * - Clock buffers, placed cells
     - reported
     - 667, 50,539
     - 527, 49,850
   * - Leakage, power at TT (estimate)
     - reported
     - 1.41 mW, 70.2 mW
     - 1.40 mW, 70.1 mW
   * - Spares' share of leakage and power at TT
     - reported
     - none
     - 0.8 uW, 0.08 mW

With the spares in the placement the tree builder made a different tree of
527 buffers, whose gated branches end 31.8 ps apart at SS. Three attempts did
not bring the spread under 26.2 ps (runs/k1-spares-clock-spread.rst). The
port skew of 1.2 is 20.9 ps by sign-off's ``port_skew_ns`` (runs S13 and
S14). The 9.5 ps that the README of 1.2 gave was the func mode at SS alone.

Open at release:

- The register clock spread at SS is 31.8 ps against the bar of 26.2 ps
  (runs K1 to K3). No sign-off check fails on it.
- An edge that falls exactly between two 2x2 bins gives the structure
  tensor no gradient, so the pairs around it are classed as flat (design
  review R18, case ``edges``).
- The three ``rmsc_ingress`` mutants survive.
- The router's timer reads the buffer that drives an SRAM clock pin up to
  0.7 ps faster than sign-off's timer on the same parasitics, which is the
  whole of the hold difference left on the 100 worst ends (run S13).
- The spare flops stand on no scan chain and are not scan-tested.
- The ECO flow of 298f3ac overwrites the frozen check's start when it builds
  the variant's views, and stops. Use it from commit 4ad308f on (run E2).
- Power (70.1 mW, run S13) is an estimate.

Release 1.3
===========

Release 1.3 is commit 8115cbf, which adds the record of run S17 to
``runs/signoff.csv`` to the RTL, constraints and flow of commit a346e3a. One
layout is signed off at two speed grades, 1.1 GHz (909 ps,
``signoff/rmsc.toml``) and 1.25 GHz (800 ps, ``signoff/rmsc_1250mhz.toml``)
for the sensor's 12-frame-per-second mode. The RTL is frozen at b984873. It
adds three pipeline stages for the 1.25 GHz grade, with a latency of 23
cycles, on the outline, pins, supply pins and macro places of release 1.0,
with the spare cells and the ECO flow of 1.2.

Run S17 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
a346e3a. It ended in SIGNOFF PASS at both grades with 28 checks each, the record written,
the hold comparison (0.10 ps on the 100 worst ends), the own checks and the
hand-off passing. Run S18 was ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of 8115cbf. Its final DEF is byte for byte that of S17, and it
ended in SIGNOFF PASS at both grades with 29 checks each, ``make signoff``
exiting 0 (runs/s17-release-1-3.rst).

What 1.3 changes, against 1.2:

- At 800 ps the RTL of 1.2 placed 22.8 ps short with 17.7% SLVT, its 200
  worst paths all logic depth (run G1). Three stages (window, classifier,
  multiply-accumulate) and the column-sum half selected a beat ahead placed
  the 1.3 RTL at +11.2 ps (run G3).
- ``scan_en`` has four functional cycles in the layout, as sign-off's mode
  shift allows. Timed at the functional period, it had left the tree stage
  98 ps short (run G1).
- The spares are laid compactly and fixed. The first whole sign-off (run
  S16) failed the 1.25 GHz grade's power check on a workload run at 909 ps,
  the spare reach by 0.7 um and the hand-off SDC of both grades, and each was
  fixed (runs/s16-first-signoff-1-3.rst).
- The ECO was rehearsed again at 800 ps in run E3: 13 spares from seven
  clusters and SIGNOFF PARTIAL with every check that ran passing
  (runs/e3-eco-rehearsal-800.rst).

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bar
     - 1.2 (S13)
     - 1.3 (S17)
   * - Setup at SS, 1.25 GHz (sign-off)
     - at least +10 ps at 800 ps
     - not run
     - +37.8 ps (909 ps: +146.8 ps)
   * - Hold at FF, func and shift (sign-off)
     - at least +5 ps
     - +5.9 ps, +6.3 ps
     - +6.2 ps, +6.2 ps
   * - Hold buffers, of them on scan links
     - at most 500, 16
     - 135, 6
     - 176, 12
   * - Flow's hold against sign-off, 100 worst ends
     - within 1 ps
     - 0.70 ps
     - 0.10 ps
   * - Register clock spread at SS
     - at most 26.2 ps
     - 31.8 ps
     - 22.6 ps
   * - SLVT share
     - at most 28%
     - 11.8%
     - 12.9%
   * - Leakage at TT
     - at most 1.68 mW
     - 1.40 mW
     - 1.41 mW
   * - Power at TT on the workload (estimate)
     - reported
     - 70.1 mW at 909 ps
     - 82.8 mW at 800 ps, 73.0 mW at 909 ps
   * - Placed cells with and without spares, utilization
     - reported
     - 49,850 and 49,166, 58.5%
     - 54,097 and 53,425, 60.9%
   * - Clock buffers
     - reported
     - 527
     - 591
   * - Port skew (``port_skew_ns``)
     - reported
     - 20.9 ps
     - 12.0 ps

The mean register clock insertion at SS rose from 242 ps (S13) to 315 ps at
sign-off (S17), with 591 clock buffers against 722 in run G4, which differs
from S17 only in how the spares are laid. It moved no bar, and run K6 later
traced it (release 1.4).

Open at release:

- The three ``rmsc_ingress`` mutants survive, and an edge between two 2x2
  bins is classed as flat (design review R18).
- The module ports between units keep the stage numbers of release 1.2,
  because the unit benches connect by name.
- The clock insertion at SS rose by 73 ps from 1.2. A parent that balanced
  its tree to 1.2's insertion must take the difference.
- Sign-off holds ``scan_en`` constant in both modes, so no check times a
  change of it. Its arc into the block is 295 ps at SS (102 ps in 1.2, run K7).
- The hand-off views read back hold in mode shift at FF as +8.5 ps where
  sign-off reads +6.2 ps on the same layout. Run H2 traced this to the clock
  gates' test enable held at 1 (runs/h2-handoff-views.rst).
- The spare flops stand on no scan chain. On the layout of an ECO the own
  scan checks fail and the spare reach falls (60.7 um after the seven
  clusters of run E3).
- Power (82.8 mW at 800 ps, 73.0 mW at 909 ps, run S17) is an estimate.

Release 1.4
===========

Release 1.4 is commit 12bd6de, which adds the record of run S20 to
``runs/signoff.csv`` to the RTL, constraints and flow of commit 03f7f03. It is
a base-layer respin of 1.3 for test and hand-off, with the RTL of 1.3 under
new port names, frozen at b15a550 and proven equal to the RTL of 1.3 by
``make equivalence-1-3``.

Run S20 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
03f7f03. It ended in SIGNOFF PASS at both grades with modes ``func``, ``shift`` and
``capture``, 28 checks each, the record written, the hold comparison
(0.07 ps on the 100 worst ends) and the own checks passing. Run S21 was
``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 12bd6de. The DEF
is identical to S20's, and it ended in SIGNOFF PASS at both grades with 29
checks each (``record`` 19 of 19), the hand-off and its comparison passing
(runs/s20-release-1-4.rst).

What 1.4 changes, against 1.3:

- Mode ``capture`` at sign-off in both configurations: stuck-at capture on
  the 200 MHz test clock with ``scan_en`` free, so every path from
  ``scan_en`` is timed at SS and FF (setup +840.3 ps, hold +6.0 ps at FF,
  run S20). The layout's four-cycle multicycle on ``scan_en`` and its false
  path through the ``scan_out`` gates have capture as their proof.
- The 58 spare flops stand on the eight scan chains (1,474 or 1,475 flops
  each). The chains are stitched after detailed placement, by the legal
  places (run S19). The ECO mapper keeps a spare flop's chain link (run E4).
- The clock tree is built of SLVT buffers, with pads in front of the
  earliest leaves after the tree and after routing. 1.3's insertion came
  from the tree builder's first split, which sent the clock out and back to
  the window's clock gates (runs/k6-clock-insertion.rst).
- The hand-off views time every register behind a clock gate in mode shift,
  name sign-off's reference register, and are compared with sign-off's port
  slacks by ``make handoff-compare`` (run H2).
- The ports between units carry the stages of the specification's stage
  table (``s10_pair_valid``, ``s14_pair``, ``s17_entry``, ``s22_pixel``).

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bar
     - 1.3 (S17)
     - 1.4 (S20)
   * - Setup at SS, 1.25 GHz (sign-off)
     - at least +10 ps at 800 ps
     - +37.8 ps
     - +43.2 ps (909 ps: +152.2 ps)
   * - Hold at FF, func, shift and capture (sign-off)
     - at least +5 ps
     - +6.2, +6.2 ps, no capture mode
     - +6.0, +6.0, +6.0 ps
   * - Mean register clock insertion at SS (``clock_latency_ns``)
     - at most 266 ps
     - 314.8 ps
     - 238.9 ps
   * - Register clock spread at SS (``make clock-report``)
     - at most 26.2 ps
     - 22.6 ps
     - 21.9 ps
   * - Clock tree power at TT on the workload (``clock_power_mw``)
     - reported
     - 5.46 mW at 800 ps
     - 5.42 mW at 800 ps, 4.77 mW at 909 ps
   * - Hold buffers, of them on scan links
     - at most 500, 16
     - 176, 12
     - 160, 12
   * - Flow's hold against sign-off, 100 worst ends
     - within 1 ps
     - 0.10 ps
     - 0.07 ps
   * - Hand-off views' worst port slacks against sign-off's
     - at most 1 ps above
     - shift hold +2.3 ps above (traced in H2)
     - netlist within 0.01 ps, models 0.2 to 2.3 ps below (S21)
   * - SLVT share, leakage at TT
     - at most 28%, 1.68 mW
     - 12.9%, 1.41 mW
     - 14.9%, 1.43 mW
   * - Static IR drop at 800 ps, VDD and VSS
     - 2%
     - 1.44%, 1.20%
     - 1.44%, 1.17%
   * - Power at TT on the workload (estimate)
     - reported
     - 82.8 mW at 800 ps, 73.0 mW at 909 ps
     - 83.0 mW at 800 ps, 73.2 mW at 909 ps
   * - Placed cells with and without spares
     - reported
     - 54,097 and 53,425
     - 54,565 and 53,869
   * - Clock buffers
     - reported
     - 591
     - 584, of them 32 pads
   * - Port skew, both grades
     - reported
     - 12.0 ps
     - 14.6 ps
   * - Spares, farthest logic cell from a complete cluster
     - 400 to 600, 30 um
     - 560 and 112 ties, 28.2 um
     - 580 and 116 ties, 28.1 um

Of the 8,115 SLVT cells of S20, 542 are the clock tree's buffers, so the SLVT
share of the other cells is 14.0% (about 13.1% in 1.3). The ECO rehearsal on
this layout (run E4) took 11 spares from four clusters and passed all eight
own checks on the changed layout (runs/e4-eco-rehearsal-1-4.rst).

Open at release:

- The three ``rmsc_ingress`` mutants survive, and an edge between two 2x2
  bins is classed as flat (design review R18).
- At-speed tests are supported as launch-on-capture only, because
  ``scan_en`` is not timed within one functional cycle.
- Hold at FF is +6.0 ps in every mode, 1.0 ps above the bar (run S20).
- ``scan_en``'s setup arc into the block is 452.9 ps at SS in the timing
  model (1.3: 294.9 ps, 1.2: 101.8 ps), set at a line-buffer SRAM enable
  behind the untimed four-cycle buffer tree (runs/k7-scan-en-arc.rst).
- The padded Liberty models read port slacks up to 2.3 ps below sign-off's
  (run S21), on the safe side.
- ``make equivalence-1-3`` ended without an answer (exit 2, after 15
  minutes) on a subtle planted fault in its trial of the checker. The
  release netlist itself is proven equal (exit 0).
- Power (83.0 mW at 800 ps, 73.2 mW at 909 ps, run S20) is an estimate.

Release 1.5
===========

Release 1.5 is commit 90ee5b4, which adds the record of run S23 to
``runs/signoff.csv`` to the RTL patch, model patch, cases, constraints and
flow of commit ff862d8. It adds the register ``DEFECT`` at index 4
(specification, section Defective column): every pixel of one named stripe
column is flagged like a PDAF pixel and patched from its group. It is made in
metal on the layout of release 1.4. The RTL and scripts of 1.4 stay as they
are, and the change is ``eco/defect_column.patch`` (RTL) with
``eco/defect_column_model.patch`` (model and case generator), which
``make eco`` applies to copies.

Run S23 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
ff862d8. It rebuilt the base layout (its DEF byte-identical to S20's), mapped
the change onto 86 spares (11 flops, 75 gates) from the 20 clusters nearest
it, rerouted 146 nets, and signed the changed layout off at both grades with
modes ``func``, ``shift`` and ``capture``. It ended in SIGNOFF PASS with 29
checks each and none left out, the record written. The own checks on the changed layout, the
change's targets (``make eco-changed-paths``), the hand-off views and their
comparison passed. Run S24 signed the same layout off with ``--release``, SIGNOFF PASS at both
grades with 30 checks each (runs/s23-release-1-5.rst). The
mapping was developed in runs E5 to E8 and S22 (runs/e5-defect-column-eco.rst).

What 1.5 changes, against 1.4:

- ``DEFECT``, index 4: bit 15 enables it and bits 9 to 0 name a stripe
  column. It has one copy and takes effect at once. The column match joins
  the flags at S3, the latest stage at which the last pixel beat of a stripe
  still sees the old value (design review D4). A defective column's bins
  drop out of the structure tensor, so an edge along it is classed flat over
  7 pairs (design review D1, case ``defects``).
- The ECO design's bench runs the eleven cases of 1.4 that never write
  index 4, unchanged, and the new case ``defects`` (design review D2).
- The mapper assigns each kind of spare by the Hungarian method over bounded
  pools of the nearest clusters (design review D3), checks each cut and each
  patched end in every state of its cone where that has at most 20 start
  points, charges a tap for the gates ahead of it, and splits a buffered net
  that would reach beyond 90 um.
- A real change takes its spares from the clusters nearest it, whatever
  spare reach is left. The own spare check on the changed layout reports
  that reach.
- The hand-off's port timing table gives ``scan_en``'s margins in mode
  capture (run K7), and the integration guide states the at-speed scheme,
  launch-on-capture only.

.. list-table:: Release 1.5 on the changed layout against the base layout of 1.4
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bar
     - 1.4 (S20)
     - 1.5 (S23, S24)
   * - Base layout against run S20
     - DEF byte-identical
     - the same DEF
     - identical (``make base-identity``)
   * - Sign-off, both grades, every check
     - SIGNOFF PASS
     - PASS, 28 checks (``frozen`` not applicable)
     - PASS, 29 checks, ``--release`` PASS, 30 checks
   * - Setup at SS, 1.25 GHz (sign-off)
     - at least +10 ps at 800 ps
     - +43.2 ps
     - +43.2 ps (909 ps: +152.2 ps)
   * - Hold at FF, func, shift and capture (sign-off)
     - at least +5 ps
     - +6.0, +6.0, +6.0 ps
     - +6.0, +6.0, +6.0 ps
   * - Paths through the new logic, setup at SS and hold at FF, every mode
     - +10 ps at 800 ps, +5 ps
     - no such path
     - +87.6 ps, +41.8 ps
   * - Spares taken, flops and gates
     - at most 11, 80
     - none
     - 11, 75 from 20 clusters
   * - Cells added and removed (renamed flops), moved, resized
     - 11, 11, 0, 0
     - not applicable
     - 11, 11, 0, 0
   * - Nets rerouted (``nets_rerouted``)
     - reported
     - not applicable
     - 148 (146 routed by the change)
   * - DRC, LVS, router markers
     - clean
     - pass (258 rules), pass, 0
     - pass (258 rules), pass, 0
   * - Static IR drop at 800 ps, VDD and VSS
     - 2% per rail
     - 1.44%, 1.17%
     - 1.44%, 1.17%
   * - SLVT share, leakage at TT
     - at most 28%, 1.68 mW
     - 14.9%, 1.43 mW
     - 14.9%, 1.43 mW
   * - Bit slices
     - every register within 1 um
     - all 5,454 on their sites
     - all 5,454 on their sites
   * - Scan chains, scan shift
     - all flops, no SRAM enable
     - 11,799, pass
     - 11,799, the 11 new registers among them, pass
   * - Bench, gate-level bench
     - every run
     - 12 of 12, pass
     - 12 of 12 (``defects`` for ``packets``), pass on both netlists
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100%, 100%, 29 and 18
     - 100%, 100%, 29 and 18
   * - Hand-off views against sign-off's port slacks
     - at most 1 ps above
     - netlist 0.01 ps, models 0.2 to 2.3 ps below (S21)
     - netlist 0.01 ps, models 0.17 to 2.31 ps below
   * - Spare reach left (reported, not a bar)
     - none for a change
     - 28.1 um
     - 88.6 um, 10,472 logic cells beyond 30 um
   * - Clock insertion at SS, sign-off skew, port skew
     - reported
     - 238.9, 22.6, 14.6 ps
     - 239.0, 22.7, 14.6 ps
   * - Power at TT on the workload (estimate)
     - reported
     - 83.0 mW at 800 ps, 73.2 mW at 909 ps
     - 83.0 mW, 73.2 mW

Open at release:

- The three ``rmsc_ingress`` mutants survive, and power is an estimate.
- The change took 20 of the 58 spare clusters, so the complete clusters left
  reach every logic cell only within 88.6 um, and 10,472 logic cells, all
  among the line buffers, lie beyond 30 um of one (run S23). A second
  metal-only change there takes farther spares and longer paths, and one of
  more than 47 flops cannot be made in metal.
- The worst slew of the changed layout is 0.315 ns at SS against the limit
  of 0.32 ns, at a spare mux that the input register at the west edge drives
  about 150 um away (run E8).
- The mapper checks a cut in every state only where its cones have at most
  20 start points. The four flag registers' cones are larger and rest on
  random simulation until ``equiv`` at sign-off, which proves them.
- One mutant of the 50 drawn lies in the new logic (bit 8 of
  ``u_config.defect_column`` stuck at 0 in its reset mux), and case
  ``defects`` catches it (run S24). The match and the flag OR drew none.
- CI, with the early sign-off of both base grades and the ECO design's RTL
  bench on its twelve cases, took 18.1 minutes on an idle machine (17 steps
  passing at commit 90ee5b4) and 32.7 minutes beside a sign-off run.

Release 2.0
===========

Release 2.0 is a compact derivative of ``rmsc`` for a slot of 31,000 um2. It
is a base-layer respin of the function of release 1.5, laid out by the flow
variant ``compact`` and signed off with ``signoff/rmsc_compact.toml``
(909 ps) and ``signoff/rmsc_compact_1250mhz.toml`` (800 ps). Commit 3448e35
adds their locked limits, which take the slot as the ceiling on die area.

The RTL is frozen at commit 04331e3. At that commit ``rtl/`` and ``model/``
take ``eco/defect_column.patch`` and ``eco/defect_column_model.patch`` of
release 1.5, so the ``DEFECT`` register stands in the base layers rather than
on spares.

The outline is the largest 2:1 die on the row grid that fits the slot. A 2:1
die of 31,000 um2 is 124.50 um tall. The core is inset by 1.08 um on every
side, and its height is rounded down to whole row pairs of 0.54 um, which
gives 226 row pairs:

.. list-table:: Outline of release 2.0
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Slot
     - at most 31,000 um2
   * - Core, width by height
     - 246.24 x 122.04 um (226 row pairs)
   * - Die, width by height
     - 248.40 x 124.20 um
   * - Die area
     - 30,851.3 um2
   * - Die area against releases 1.0 to 1.5 (37,035.5 um2)
     - 83.3%

One row pair more would give a die of 249.48 x 124.74 um, 31,120.1 um2, over
the slot.

Release 2.0 is not a drop-in for releases 1.0 to 1.5. Its outline, pins and
macro places are new, so a chip that placed a 1.x release must place 2.0
afresh.

Release 2.0 is commit 5ccdefa, which adds the record of run S26 to
``runs/signoff.csv``. Run S26 was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone of commit 381398f. It built the
layout, signed it off at both grades with modes ``func``, ``shift`` and
``capture`` (SIGNOFF PASS, 28 checks each, the record written), and ran the
hold comparison, the own checks, the hand-off views and their comparison. Run
S27 signed the same layout off with ``--release`` from a clean clone of the
release commit (runs/s26-release-2-0.rst).

What 2.0 changes, against 1.5:

- The RTL of record takes the ``DEFECT`` change, which 1.5 made in metal.
  ``make rtl-freeze`` shows ``rtl/`` and the model equal to 1.5's patched
  copies, and ``make rtl-freeze-equivalence`` proves the synthesized netlist
  equal to that RTL.
- The bench keeps twelve runs. ``masking`` is merged into ``edges`` with both
  class checks, and ``packets`` runs again, regenerated so that its write to
  index 4 turns ``DEFECT`` on at column 1023 (design review C5).
- Flow variant ``compact``: the outline from the slot (design review C1),
  ``u_pdaf`` in the SRAM row a halo's width west of ``u_lb0`` (C3), the grid
  straps centred in the core, and slice bands at 60% in pairs of columns, 16
  rows a band (C4). Of three arrangements judged at global route, F2 had the
  least overflow (runs F1 to F3).
- Clock gates of linked stages share one clock net after the tree, which
  took the hold buffers from 600 to 302 (runs S25 and K8), and the setup
  repair aims 15 ps past the period in place of 30, which took 709 placed
  cells off (run C5).
- ``make eco`` runs on 2.0 with ``eco/late_fix.patch`` (run E9), and the
  ``DEFECT`` patches leave the flow.

.. list-table:: Release 2.0 against release 1.5
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bar
     - 1.5 (S23, S24)
     - 2.0 (S26, S27)
   * - Die
     - at most 31,000 um2, 2:1
     - 272.16 x 136.08 um, 37,035.5 um2
     - 248.40 x 124.20 um, 30,851.3 um2
   * - Sign-off, both grades, every check
     - SIGNOFF PASS
     - PASS, 29 checks, ``--release`` 30
     - PASS, 28 checks, ``--release`` 29
   * - Setup at SS, 800 ps and 909 ps (sign-off)
     - at least +10 ps, 0
     - +43.2, +152.2 ps
     - +31.0, +140.0 ps
   * - Hold at FF, func, shift and capture (sign-off)
     - at least +5 ps
     - +6.0, +6.0, +6.0 ps
     - +6.1, +6.1, +6.1 ps
   * - Hold buffers, on scan links
     - at most 500, 16
     - 160, not read
     - 340, 9
   * - Flow's hold against sign-off, 100 worst ends
     - within 1 ps
     - not read
     - 0.06 ps
   * - Register clock insertion at SS, mean and spread (flow)
     - at most 266, 26.2 ps
     - 238.9 ps, not read
     - 252.0, 23.0 ps
   * - Placed cells, cell area
     - about 50,000 (10%)
     - 54,565, 8,618.6 um2
     - 55,662 (+11.3%, missed), 8,666.5 um2
   * - Utilization at the floorplan, after routing (sign-off)
     - reported
     - 54%, 60.6%
     - 68.9%, 73.5%
   * - DRC, LVS, router markers
     - clean
     - pass, pass, 0
     - pass, pass, 0
   * - Static IR drop at 800 ps, VDD and VSS
     - 2% per rail
     - 1.44%, 1.17%
     - 1.28%, 1.00%
   * - SLVT share, leakage at TT
     - at most 28%, 1.68 mW
     - 14.9%, 1.43 mW
     - 12.9%, 1.42 mW
   * - Bit slices
     - every register within 1 um
     - all 5,454 on their sites
     - all 5,454 on their sites
   * - Scan chains, scan shift
     - 8 balanced, every flop
     - 11,799, pass
     - 11,802 in chains of 1,475 and 1,476, pass
   * - Spares
     - 400 to 600, 2%, 30 um
     - 494 idle of 580, 88.6 um left
     - 500, 0.78%, farthest logic cell 23.7 um
   * - Bench, gate-level bench
     - twelve runs at most
     - 12 of 12, pass
     - 12 of 12 (``packets`` back), pass
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100%, 100%, 29 and 18
     - 100%, 100%, 29 and 18
   * - Hand-off views against sign-off's port slacks
     - at most 1 ps above
     - netlist 0.01 ps, models 0.17 to 2.31 ps below
     - netlist 0.01 ps, models 0.34 to 23.0 ps below
   * - Clock insertion (sign-off), skew, port skew, clock slew
     - reported, 60 ps
     - 239.0, 22.7, 14.6 ps, not read
     - 233.5, 23.2, 13.4, 32.9 ps
   * - Worst slew at SS and its limit
     - reported
     - 0.315 ns of 0.32 ns
     - 0.235 ns of 0.32 ns
   * - Power at TT on the workload (estimate)
     - reported
     - 83.0 mW at 800 ps, 73.2 mW at 909 ps
     - 83.6 mW, 73.7 mW

Open at release:

- The placed cells lie 11.3% above the 50,000 of the statement of work,
  where the outline check allows 10%, so ``make own-checks`` fails on
  ``own-outline`` and ``make signoff`` ends with a failing status after every
  step has run. The timing-driven placement adds about 4,300 buffers and
  inverters at this density (runs S25, P6, C4, C5).
- The slice bands are 77.4% full, above the aim of about 70% (run F2).
- The three ``rmsc_ingress`` mutants survive, and power is an estimate.
- CI, with the early sign-off of both compact grades, the floorplan check
  of the compact outline and the equivalence of the placed netlist, took 9.8
  minutes on an idle machine (16 steps passing on a clean clone of commit
  b4e192d).
