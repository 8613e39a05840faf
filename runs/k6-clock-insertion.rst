==========================================================
K6: the clock insertion of release 1.3 traced and reduced
==========================================================

Release 1.3 signed off with a mean register insertion at SS of 314.8 ps (sign-off's
``clock_latency_ns``, run S17), against 241.9 ps in release 1.2 and 250.1 ps in run S16,
whose layout is that of run G4. Between G4 and S17 only the laying of the spare cells
changed (commit a346e3a).

Insertion after each step
-------------------------

The flow's figures are the mean and spread of the registers' late clock arrival at SS
(``scripts/clock_spread.tcl``, spare flops included, placement parasitics up to the clock tree
step, global-route estimates, then the open extractor). Sign-off reads the routed layout only.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - G4 (run S16 rebuilt it), mean / spread
     - S17, mean / spread
     - Change of the mean
   * - Tree built (builder's own figure)
     - 246.0 to 267.4 ps, depth 5 to 7
     - 316.4 to 334.0 ps, depth 6 to 9
     - \+68 ps
   * - Tree built
     - 267.4 / 23.2 ps
     - 339.9 / 18.8 ps
     - \+72.5 ps
   * - Tree step, after repair
     - 267.8 / 23.1 ps
     - 340.2 / 18.8 ps
     - \+72.4 ps
   * - Global route
     - 271.8 / 25.4 ps
     - 341.5 / 25.8 ps
     - \+69.7 ps
   * - Detailed route and final report
     - 268.7 / 24.8 ps
     - 336.7 / 23.6 ps
     - \+68.0 ps
   * - ``make clock-report``
     - 269.5 / 25.7 ps, 722 clock buffers
     - 338.6 / 22.6 ps, 591 clock buffers
     - \+69.1 ps
   * - Sign-off ``clock_latency_ns`` / ``clock_skew_ns``
     - 250.1 / 22.4 ps
     - 314.8 / 23.3 ps
     - \+64.7 ps

The whole rise is there when the tree is built, and no later step adds to it.

Cause
-----

Each branch behind a clock gate was timed from the gate's clock pin to its registers on the
tree step's database of both runs. The five clock gates of the window (``u_window_gate`` with
1,577 registers, ``u_s6_gate``, ``u_s7_gate``, ``u_s8_gate`` and ``u_s9_gate`` with 412 to 727)
and ``u_interp.u_gate_s18`` (504) drive their registers through three levels of the tree,
which take 144 to 170 ps below the gate in both runs. Every other branch is balanced to
theirs, so the insertion is the arrival at these gates plus about 165 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``u_window.u_window_gate.u_icg`` at SS
     - G4
     - S17
   * - Path from the clock pin (at 136, 0 um)
     - root buffer at (140, 61), leaf at (147, 36)
     - root at (148, 87), first split at (197, 52), leaf at (169, 23)
   * - Arrival at the gate
     - 102.6 ps
     - 178.2 ps
   * - Gate to its registers
     - 166.9 ps
     - 164.5 ps

The gates stand next to the clock pin. In S17 the builder's first split put them under a
buffer 60 um to the east (and ``u_s7_gate`` under one 50 um to the west), so the clock went
out and back, 76 ps later than in G4. The spare flops are sinks of the tree, and the compact
clusters of a346e3a changed the sink set from which the builder chose that split.

Attempts
--------

Each attempt rebuilt the tree step of the flow on the placed database of S17 or G4, with
8 threads as in the release runs. The figures are the builder's and the flow's at the tree,
on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 12 14 14

   * - Attempt
     - Placement
     - Builder's latency
     - Buffers
     - Flow's mean
     - Spread
   * - Release 1.3 flow (LVT, spare flops as sinks)
     - S17
     - 316.4 to 334.0 ps
     - 581
     - 339.9 ps
     - 18.8 ps
   * - Release 1.3 flow
     - G4
     - 246.0 to 267.4 ps
     - 712
     - 267.4 ps
     - 23.2 ps
   * - K6a: spare flops kept out of the tree, hung on the nearest free leaf after it
     - S17
     - 269.0 to 293.4 ps
     - 622
     - 292.0 ps
     - 38.4 ps
   * - K6b: as K6a
     - G4
     - 285.3 to 307.4 ps
     - 562
     - 308.7 ps
     - 35.2 ps
   * - K6c: as K6a, leaves aimed at a 50 ps slew
     - S17
     - 276.6 to 305.3 ps
     - 705
     - 306.7 ps
     - 44.2 ps
   * - K6d: as K6a, the builder free to copy clock gates
     - S17
     - 277.1 to 288.5 ps
     - 978
     - 290.9 ps
     - 44.2 ps
   * - K6e: SLVT tree buffers, spare flops as sinks
     - S17
     - 220.8 to 242.6 ps
     - 559
     - 241.1 ps
     - 23.0 ps
   * - K6f: as K6e
     - G4
     - 230.8 to 254.5 ps
     - 545
     - 256.8 ps
     - 18.5 ps

Keeping the spare flops out of the tree (K6a, K6b) lowered the insertion on one placement and
raised it on the other, so the spares are not a lever on their own: they only change the
sink set that the builder splits. Hung on the tree afterwards, a spare flop in a region
where every leaf is gated lay 77 to 91 um from a free leaf, and the spread doubled. A
sharper slew aim (K6c) and copies of the clock gates (K6d, 159 copies, with the gates freed
from the flow's list of cells kept out) gave deeper trees above the gates and no gain.

The fix works on the cause: the 165 ps below the window's gates, and the long hops above
them, are buffer delay. With SLVT tree buffers (K6e, K6f) the insertion came to 241 and
257 ps on the two placements, 16 ps apart where the LVT trees were 72 ps apart, and the
spread stayed at 18 to 23 ps. The SLVT buffers add about 25 uW of leakage at TT
(591 buffers at ten times the LVT leakage of 2.3 to 7.0 nW each).

Result on the layout of release 1.4
-----------------------------------

The layout of release 1.4 (run S20) has the SLVT tree and, from run S19 on, pads in front of
the earliest leaves after the tree and again after routing (``scripts/clock_pad.tcl``), since
routing widened the spread by 3 to 7 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure at SS
     - Bar
     - 1.3 (S17)
     - 1.4 (S20)
   * - Mean register insertion, sign-off's ``clock_latency_ns``
     - at most 266 ps
     - 314.8 ps
     - 238.9 ps
   * - Mean register insertion, flow's clock report
     - reported
     - 338.6 ps
     - 256.6 ps
   * - Register clock spread, flow's clock report
     - at most 26.2 ps
     - 22.6 ps
     - 21.9 ps
   * - Sign-off's ``clock_skew_ns``
     - reported
     - 23.3 ps
     - 22.6 ps
   * - Clock tree power at TT on the workload, 800 ps (``clock_power_mw``)
     - reported
     - 5.46 mW
     - 5.42 mW
   * - Clock buffers, of them pads
     - reported
     - 591
     - 584, 32

The flow's steps on S20: the tree 233.1 to 255.8 ps by the builder, spread 24.6 ps, then
19.2 ps after 7 pads; 22.2 ps at global route; 26.4 ps after detailed routing (243.8 to
270.2 ps) and 22.2 ps after 25 more pads on sign-off's extraction; 21.9 ps in ``make
clock-report``. The flow's mean insertion at SS stayed within 2 ps of 256 ps from the tree
to the final report.
