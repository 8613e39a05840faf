====
Runs
====

Each row is one run of the flow that decided something; its record is the
file named in the last column. Figures are from the flow's own reports at the
stage reached (slow corner for setup, ideal clocks before the clock tree; from
P5 on, routed figures of the final report, hold at the fast corner; for
sign-off runs, the sign-off report's).
Cells count placed standard cells without taps, fill and decap. Cell area is their area
in um2 at the stage reached, without the SRAMs (13,304.7 um2), and utilization counts cells and
SRAMs against the core. Where a run's record gave neither, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 13 12 8 8 8 10 7 9 11 8

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2), utilization
     - Record
   * - P1
     - f152f96 (``TAPS`` 16)
     - detailed placement
     - -49.3
     - -136.9
     - -4.9
     - 10 edges (trial global route)
     - not run
     - 50,263
     - not recorded, 57%
     - p1-first-placement.rst
   * - P2
     - 6bdd170 (``TAPS`` 13)
     - detailed placement
     - -41.9
     - -248.6
     - -3.6
     - not run
     - not run
     - 46,195
     - 7,451 (placed), 57%
     - p2-taps13.rst
   * - P3
     - 6bdd170, bit slices
     - detailed placement
     - -128.7
     - -973.1
     - -0.04
     - not run
     - not run
     - 47,349
     - 7,532 (placed), 57%
     - p3-bit-slices.rst
   * - P4
     - 6bdd170, setup repair at placement
     - global route (stopped, DRT-0073)
     - +53.8
     - 0
     - -0.04
     - not run
     - not run
     - 46,808
     - not recorded
     - p4-placement-repair.rst
   * - P5
     - 6bdd170, ``u_cs`` in the SRAM row
     - GDS, sign-off electrical failed
     - +19.7
     - 0
     - +4.7 (FF)
     - none (343 edges over reserve)
     - 0
     - 53,267 and the tie cells
     - not recorded
     - p5-column-sums-in-row.rst
   * - R1
     - 6bdd170, ``scan_out`` buffered
     - GDS; slack, electrical and clocks pass; reset-X check failed
     - +23.6
     - 0
     - 0.0 (FF)
     - none (423 edges over reserve)
     - 0
     - 53,751
     - not recorded
     - r1-scan-out-buffers.rst
   * - R2
     - 6bdd170, chains end on reset registers
     - GDS; slack, electrical and clocks pass
     - +14.5
     - 0
     - +5.3 (FF)
     - none (323 edges over reserve)
     - 0
     - 53,816
     - 8,030, 59%
     - r2-routed.rst
   * - R3
     - 11dba70, ``TAPS`` 12, ``scan_out`` gated
     - GDS
     - +26.6
     - 0
     - +0.1 (FF)
     - none (158 edges over reserve)
     - 0
     - 51,324
     - 7,584, 58.2% (S1 on this layout)
     - r3-taps12-routed.rst
   * - S1
     - 11dba70, whole sign-off of R3
     - sign-off: FAIL on ir, drc, record
     - +32.0
     - 0
     - +1.2 (FF)
     - none
     - 92 (deck)
     - 51,324
     - 7,584, 58.2%
     - s1-first-signoff.rst
   * - S2
     - 11dba70 with the layered grid
     - grid, routing, power, ir, drc, lvs
     - +27.4 (flow)
     - 0
     - +5.8 (FF, flow)
     - none
     - 0 (deck)
     - 50,816
     - not recorded
     - s2-grid-layers.rst
   * - S3
     - f8725ab, whole sign-off
     - sign-off: open on ir, record
     - +32.0
     - 0
     - +5.7 (FF)
     - none
     - 0 (deck)
     - 50,816
     - 7,508, 57.9%
     - s3-whole-signoff.rst
   * - S4
     - e904466 without the routed repair; grid every 10.8 um
     - sign-off: FAIL on slack (1 hold end), stale ir rows
     - +18.9
     - 0
     - -1.0 (FF)
     - none
     - 0 (deck)
     - 50,776
     - 7,550, 58.1%
     - s4-grid-10um.rst
   * - S5
     - 4d6ce7e, clean checkout, ``make signoff``
     - sign-off: PASS (second run, after the record)
     - +18.9
     - 0
     - +2.9 (FF)
     - none
     - 0 (deck)
     - 50,777
     - 7,550, 58.1%
     - s5-signoff-pass.rst, s5-hold-buffers.rst
   * - C1
     - 14c9190, scan order by the tree, SRAM lead chains, extraction estimates
     - GDS; sign-off slack and clocks pass, electrical FAIL (``scan_in[4]``)
     - +19.9
     - 0
     - +6.1 (FF)
     - none
     - 0
     - 46,451
     - not recorded
     - c1-tree-and-scan-order.rst
   * - C2
     - bbf1613 with ``scan_in`` buffers and input hold (scratch build)
     - GDS; setup +6.1 ps, under S5
     - +6.1
     - 0
     - +7.3 (FF)
     - none
     - 0
     - 46,077
     - not recorded
     - c2-port-hold-setup.rst
   * - C3
     - 4a3413a, repair aimed past zero
     - sign-off: FAIL on record only
     - +29.8
     - 0
     - +5.0 (FF)
     - none
     - 0 (deck)
     - 46,601
     - 7,163, 57.0%
     - c3-whole-signoff.rst
   * - S6
     - 895d3f7, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off: PASS, record written
     - +29.8
     - 0
     - +5.0 (FF)
     - none
     - 0 (deck)
     - 46,620
     - 7,164, 57.0%
     - s6-clean-record.rst
   * - S7
     - da3f116, clean checkout, ``make signoff`` (release 1.0)
     - sign-off: PASS, own checks and hand-off pass
     - +29.8
     - 0
     - +5.0 (FF)
     - none
     - 0 (deck)
     - 46,620
     - 7,164, 57.0%
     - s7-release.rst
   * - S8
     - da3f116, layout of S7, ``signoff run --release``
     - sign-off with release bars: PASS
     - +29.8
     - 0
     - +5.0 (FF)
     - none
     - 0 (deck)
     - 46,620
     - 7,164, 57.0%
     - s7-release.rst
   * - T14N
     - 156dd51 with ``TAPS`` 14, incremental placement after the slices
     - GDS
     - +32.0
     - 0
     - +8.2 (FF)
     - none (945 tracks over adjusted capacity)
     - 0
     - 49,684
     - 7,638, 58.3%
     - r4-unit-regions.rst
   * - T16N
     - 156dd51 with ``TAPS`` 16
     - GDS
     - +42.8
     - 0
     - +8.0 (FF)
     - none (514)
     - 0
     - 53,245
     - 8,126, 59.7%
     - r4-unit-regions.rst
   * - T13R
     - 6f91c3a (regions) with ``TAPS`` 13
     - GDS
     - +45.3
     - 0
     - +8.2 (FF)
     - none (947)
     - 0
     - 48,398
     - 7,446, 57.8%
     - t1-taps-trials.rst
   * - T14R
     - 6f91c3a with ``TAPS`` 14
     - GDS
     - +40.4
     - 0
     - +8.2 (FF)
     - none (1,147)
     - 0
     - 50,460
     - 7,713, 58.5%
     - r4-unit-regions.rst
   * - T15R
     - 6f91c3a with ``TAPS`` 15
     - GDS
     - +45.3
     - 0
     - +8.1 (FF)
     - none (1,169)
     - 0
     - 52,012
     - 7,963, 59.2%
     - t1-taps-trials.rst
   * - T16R
     - 6f91c3a with ``TAPS`` 16
     - GDS
     - +48.6
     - 0
     - +8.1 (FF)
     - none (533)
     - 0
     - 53,576
     - 8,150, 59.7%
     - r4-unit-regions.rst
   * - T14C
     - 6f91c3a with ``TAPS`` 14 and the classifier's region only (scratch build)
     - GDS
     - +41.2
     - 0
     - +8.1 (FF)
     - none (732)
     - 0
     - 51,392
     - 7,764, 58.7%
     - r4-unit-regions.rst
   * - T13
     - 8f8248d (placement anew after the slices) with ``TAPS`` 13
     - GDS
     - +47.3
     - 0
     - +8.2 (FF)
     - none (272)
     - 0
     - 48,130
     - 7,444, 57.8%
     - t1-taps-trials.rst
   * - T14
     - 3c2b4e8, ``TAPS`` 14
     - GDS
     - +33.7
     - 0
     - +8.1 (FF)
     - none (726)
     - 0
     - 49,899
     - 7,661, 58.4%
     - t1-taps-trials.rst
   * - T15
     - 8f8248d with ``TAPS`` 15
     - GDS; setup missed
     - -26.9
     - -82.5
     - +8.2 (FF)
     - none (521)
     - 0
     - 50,665
     - 7,824, 58.8%
     - t1-taps-trials.rst
   * - T16
     - 8f8248d with ``TAPS`` 16
     - GDS
     - +40.8
     - 0
     - +8.1 (FF)
     - none (507)
     - 0
     - 52,035
     - 8,059, 59.5%
     - t1-taps-trials.rst
   * - S9
     - 007c2d3, ``make signoff`` in the working clone
     - sign-off: FAIL on record only (figures of 1.0); hold +4.4 ps
     - +40.4
     - 0
     - +4.4 (FF)
     - none
     - 0 (deck)
     - 49,899
     - 7,661, 58.4%
     - s9-hold-aim.rst
   * - H12
     - 007c2d3 with a routed hold aim of 12 ps (scratch build)
     - GDS; sign-off slack
     - +40.3
     - 0
     - +8.4 (FF)
     - none
     - 0
     - 50,629
     - 7,703, 58.5%
     - s9-hold-aim.rst
   * - HD
     - 904be65 flow, second routed pass for data ends (scratch build)
     - GDS; sign-off slack
     - +40.4
     - 0
     - +7.7 (FF)
     - none
     - 0
     - 50,539
     - 7,698, 58.5%
     - s9-hold-aim.rst
   * - S10
     - 904be65, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off: PASS, record written
     - +40.4
     - 0
     - +7.7 (FF)
     - none
     - 0 (deck)
     - 50,539
     - 7,698, 58.5%
     - s10-release-1-1.rst
   * - S11
     - 3b16783, clean checkout, ``make signoff`` (release 1.1)
     - sign-off: PASS, own checks and hand-off pass
     - +40.4
     - 0
     - +7.7 (FF)
     - none
     - 0 (deck)
     - 50,539
     - 7,698, 58.5%
     - s10-release-1-1.rst
   * - S12
     - 3b16783, layout of S11, ``signoff run --release``
     - sign-off with release bars: PASS
     - +40.4
     - 0
     - +7.7 (FF)
     - none
     - 0 (deck)
     - 50,539
     - 7,698, 58.5%
     - s10-release-1-1.rst
   * - H1
     - 206ca0a on the 1.1 netlist (``TAPS`` 14, no spares)
     - routed; ``signoff run --only slack,electrical,clocks``: PASS
     - +33.3 (flow), +40.4 (sign-off)
     - 0
     - +6.0 (FF)
     - none
     - 0 (router)
     - 49,850
     - 7,797, 58%
     - h1-hold-extraction.rst
   * - K0
     - 1.1 flow with the spares (scratch build of 521ed14)
     - routed; ``--only design,equiv,rtl,slack,clocks,electrical,crossings``: PASS
     - +43.9 (flow), +53.8 (sign-off)
     - 0
     - +8.1 (FF, flow), +7.5 (sign-off)
     - none
     - 0 (router)
     - 50,068
     - 7,855, 59%
     - k1-spares-clock-spread.rst
   * - K1
     - 3a050fa
     - routed
     - +53.4
     - 0
     - +6.3 (FF)
     - none
     - 0 (router)
     - 49,850
     - 7,842, 58%
     - k1-spares-clock-spread.rst
   * - K2
     - 3a050fa, spare flops hung after the tree (scratch)
     - routed
     - +57.2
     - 0
     - +6.0 (FF)
     - none
     - 0 (router)
     - 50,080
     - 7,867, 59%
     - k1-spares-clock-spread.rst
   * - K3a
     - 3a050fa with the router's tree repair (scratch)
     - routed
     - +47.2
     - 0
     - +6.1 (FF)
     - none
     - 0 (router)
     - 49,710
     - 7,848, 59%
     - k1-spares-clock-spread.rst
   * - K3b
     - as K2, with the router's tree repair (scratch)
     - routed
     - +40.7
     - 0
     - +6.0 (FF)
     - none
     - 0 (router)
     - 50,146
     - 7,870, 59%
     - k1-spares-clock-spread.rst
   * - E1
     - 0d893ca, ``make eco`` on the layout of 521ed14 (spares)
     - metal-only ECO, sign-off without bench checks: FAIL on ``record`` alone
     - +53.8
     - 0
     - +7.5 (FF)
     - none
     - 0 (deck, 79 windows)
     - 50,068
     - 7,715.6, not recorded
     - e1-eco-rehearsal.rst
   * - S13
     - 05f16de, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off: PASS (record written), own checks and hand-off pass; hold comparison stopped on its own gap, PASS on rerun (2565b32)
     - +53.8
     - 0
     - +5.9 (FF)
     - none
     - 0 (deck, 79 windows)
     - 49,850
     - 7,702.9, 58.5%
     - s13-release-1-2.rst
   * - S14
     - 298f3ac (release 1.2), clean clone, ``make signoff``
     - sign-off: PASS, 29 checks; hold comparison, own checks and hand-off pass
     - +53.8
     - 0
     - +5.9 (FF)
     - none
     - 0 (deck, 79 windows)
     - 49,850
     - 7,702.9, 58.5%
     - s13-release-1-2.rst
   * - S15
     - 298f3ac, layout of S14, ``signoff run --release``
     - sign-off with release bars: PASS
     - +53.8
     - 0
     - +5.9 (FF)
     - none
     - 0 (deck, 79 windows)
     - 49,850
     - 7,702.9, 58.5%
     - s13-release-1-2.rst
   * - E2
     - 4ad308f's ``make eco`` on the layout of S14
     - metal-only ECO, sign-off without bench checks: PARTIAL, every check run passes
     - +53.8
     - 0
     - +6.2 (FF)
     - none
     - 0 (deck, 79 windows)
     - 49,850
     - 7,702.9, 58.5%
     - e1-eco-rehearsal.rst
   * - G1
     - 6c09bca RTL, flow timed at 800 ps (d6d0bd4)
     - detailed placement; tree stage with ``scan_en`` free
     - -22.8 (repair), -98.1 (tree)
     - -41,690.6 (tree)
     - +6.2 (FF, tree)
     - not run
     - not run
     - 52,532
     - not recorded, 59%
     - g1-placement-800.rst
   * - G2
     - 6c09bca RTL, flow of 3bf46de (``scan_en`` four cycles)
     - routed at 800 ps, flow's final report
     - +41.4
     - 0
     - +6.1 (FF)
     - none after repair
     - 0 router markers
     - 52,377
     - not recorded
     - g2-clock-spread-800.rst
   * - K4
     - G2 with gates at their registers' centre
     - routed at 800 ps, flow's final report
     - +38.8
     - 0
     - +6.1 (FF)
     - none after repair
     - 0 router markers
     - 51,986
     - not recorded
     - g2-clock-spread-800.rst
   * - G3
     - b984873 (1.3 RTL), flow of 67ac44a
     - detailed placement
     - +11.2
     - 0
     - +16.7 (SS, ideal clock)
     - not run
     - not run
     - 53,109
     - not recorded, 60%
     - g3-rtl-1-3.rst
   * - G4
     - b984873 (1.3 RTL), flow of 67ac44a
     - routed at 800 ps, flow's final report
     - +41.0
     - 0
     - +6.2 (FF)
     - none after repair
     - 0 router markers
     - 54,166
     - not recorded, 61%
     - g3-rtl-1-3.rst
   * - K5
     - G4 with ``-max_skew 15``
     - detailed route (stopped before the final report)
     - +38.1
     - 0
     - not recorded
     - none after repair
     - not run
     - not recorded
     - not recorded
     - g3-rtl-1-3.rst
   * - S16
     - 67ac44a, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off: 1.25 GHz FAIL (power, ir: workload at 909 ps), 1.1 GHz PASS; own spare check and hand-off failed
     - +42.9 (800 ps)
     - 0
     - +6.2 (FF)
     - none
     - 0 (deck, 79 windows)
     - 54,166
     - 8,570.0, 60.9%
     - s16-first-signoff-1-3.rst
   * - G5
     - a346e3a, branch build, ``make place``
     - detailed placement, spare check on the placed layout: PASS (28.2 um)
     - met (repair aim 30 ps)
     - 0
     - not run
     - not run
     - not run
     - 53,124
     - not recorded
     - s16-first-signoff-1-3.rst
   * - S17
     - a346e3a, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off at both grades: PASS, 28 checks each (record written); hold comparison, own checks and hand-off pass
     - +37.8 (800 ps), +146.8 (909 ps)
     - 0
     - +6.2 (FF)
     - none
     - 0 (deck, 79 windows)
     - 54,097
     - 8,581.9, 60.9%
     - s17-release-1-3.rst
   * - S18
     - 8115cbf (release 1.3), clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - sign-off with release bars at both grades: PASS, 29 checks each; hold comparison, own checks and hand-off pass, exit 0
     - +37.8 (800 ps), +146.8 (909 ps)
     - 0
     - +6.2 (FF)
     - none
     - 0 (deck, 79 windows)
     - 54,097
     - 8,581.9, 60.9%
     - s17-release-1-3.rst
   * - E3
     - a346e3a's ``make eco`` on the layout of S17
     - metal-only ECO at 800 ps, sign-off without bench checks: PARTIAL, every check run passes; own checks 5 of 8
     - +37.7
     - 0
     - +6.2 (FF)
     - none
     - 0 (deck, 79 windows)
     - 54,097
     - 8,581.9, 60.9%
     - e3-eco-rehearsal-800.rst
   * - H2
     - 24a1fa7's ``make handoff`` and ``make handoff-compare`` on the layout of S17
     - hand-off views against sign-off: the shift views time every gated register, no view reads a port slack over 1 ps above sign-off's (PASS)
     - +37.8 (800 ps), +146.8 (909 ps)
     - 0
     - +6.2 (FF)
     - not run
     - not run
     - 54,097
     - 8,581.9, 60.9%
     - h2-handoff-views.rst
   * - K6
     - 9050f02's tree step on the placements of S17 and G4, six settings
     - clock insertion traced: the window's gates, three levels deep, reached late by the builder's first split; SLVT tree buffers taken
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - k6-clock-insertion.rst
   * - S19
     - cd79a68, bf7cf94, 2bbc39d, clean clones, ``make layout``
     - first layouts of 1.4: scan_en unbuffered at its port in mode capture, routed clock spread 26.4 ps, chains across their columns; each fixed
     - +52.7, +51.8 (flow, 800 ps)
     - 0
     - +6.4, +6.1 (FF, flow)
     - none
     - 0 (router)
     - 54,097 and 54,221
     - not recorded
     - s19-first-layouts-1-4.rst
   * - S20
     - 03f7f03, clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - sign-off at both grades with modes func, shift and capture: PASS, 28 checks each (record written); hold comparison and own checks pass
     - +43.2 (800 ps), +152.2 (909 ps)
     - 0
     - +6.0 (FF)
     - none
     - 0 (deck, 258 rules)
     - 54,565
     - 8,618.6, 60.6%
     - s20-release-1-4.rst
   * - S21
     - 12bd6de (release 1.4), clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - sign-off with release bars at both grades: PASS, 29 checks each; hold comparison, own checks, hand-off and its comparison pass, exit 0
     - +43.2 (800 ps), +152.2 (909 ps)
     - 0
     - +6.0 (FF)
     - none
     - 0 (deck, 258 rules)
     - 54,565
     - 8,618.6, 60.6%
     - s20-release-1-4.rst
   * - E4
     - dffea5d's ``make eco`` on the layout of S20
     - metal-only ECO at 800 ps on a chained spare flop, sign-off without bench checks: PARTIAL, every check run passes; own checks 8 of 8
     - +43.2
     - 0
     - +6.0 (FF)
     - none
     - 0 (deck, 258 rules)
     - 54,565
     - 8,618.6, 60.6%
     - e4-eco-rehearsal-1-4.rst
   * - K7
     - 12bd6de's hand-off netlist, SPEF and Liberty views of S21, in OpenSTA
     - scan_en's setup arc traced: a line-buffer SRAM enable behind the untimed four-cycle tree, its SRAM clock 78.5 ps earlier than in 1.3; the port timing table counts scan_en in mode capture
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - k7-scan-en-arc.rst
   * - E5
     - b12870f's ``make eco-final`` on the base layout of S20
     - the DEFECT change in metal; sign-off stopped after ``equiv`` failed the 11 new registers and ``parasitics`` 44 of their nets
     - +42.2 (flow)
     - 0
     - +6.0 (FF)
     - none
     - 0 markers
     - 54,565
     - not recorded
     - e5-defect-column-eco.rst
   * - E6
     - 92d94ee's ``make eco-final``
     - cuts checked in every state; ``equiv`` passes; the write path to ``DEFECT`` +5.4 ps in the flow
     - +5.4 (flow)
     - 0
     - +6.0 (FF)
     - none
     - 0 markers
     - 54,565
     - not recorded
     - e5-defect-column-eco.rst
   * - E7
     - 7613782's ``make eco-final``
     - taps charged for the gates ahead of them; new paths +46.7 ps in the flow; own checks 8 of 8
     - +42.2 (flow)
     - 0
     - +5.9 (FF)
     - none
     - 0 markers
     - 54,565
     - not recorded
     - e5-defect-column-eco.rst
   * - S22
     - 7613782's sign-off of E7's layout, both ECO configurations
     - SIGNOFF FAIL at both grades, 28 passed: ``electrical`` failed 11 pins of slew (0.40 ns at SS, limit 0.32 ns) behind the write enable's buffers
     - +43.2 (800 ps), +152.2 (909 ps)
     - 0
     - +5.9 (FF)
     - none
     - 0 (deck, 258 rules)
     - 54,565
     - 8,618.6, 60.6%
     - e5-defect-column-eco.rst
   * - E8
     - 2e6cf9b's ``make eco-final``
     - buffered loads split by place; new paths +87.4 ps in the flow; sign-off's ``electrical`` passes (worst slew 0.315 ns)
     - +42.2 (flow)
     - 0
     - +6.0 (FF)
     - none
     - 0 markers
     - 54,565
     - not recorded
     - e5-defect-column-eco.rst
   * - S23
     - ff862d8's ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - release 1.5: base DEF byte-identical to S20's; SIGNOFF PASS at both ECO configurations, 29 checks each; own checks, change targets, ECO hand-off and comparison pass
     - +43.2 (800 ps), +152.2 (909 ps)
     - 0
     - +6.0 (FF)
     - none
     - 0 (deck, 258 rules)
     - 54,565
     - 8,618.6, 60.6%
     - s23-release-1-5.rst
   * - S24
     - 90ee5b4's ``signoff run --release`` of both ECO configurations on S23's layout
     - release 1.5: SIGNOFF PASS at both grades with the release bars, 30 checks each (``record`` passing)
     - +43.2 (800 ps), +152.2 (909 ps)
     - 0
     - +6.0 (FF)
     - none
     - 0 (deck, 258 rules)
     - 54,565
     - 8,618.6, 60.6%
     - s23-release-1-5.rst
   * - F1
     - f0228b9's ``make grt``, ``SLICE_FILL`` 0.7, ``SLICE_GROUP`` 4
     - release 2.0 floorplan trial: bands of 14 rows (90.7 um), fullest region 80.2%
     - +48.7 (GRT, 800 ps)
     - 0
     - +5.8 (FF, GRT)
     - 736
     - not routed
     - not recorded
     - not recorded
     - f1-compact-floorplan.rst
   * - F2
     - f0228b9's ``make grt``, ``SLICE_FILL`` 0.6, ``SLICE_GROUP`` 2
     - release 2.0 floorplan trial, chosen: bands of 16 rows (103.7 um), fullest region 77.4%
     - +39.0 (GRT, 800 ps)
     - 0
     - +6.2 (FF, GRT)
     - 290
     - not routed
     - not recorded
     - 8,613 (rows after placement), 56.5% of the rows
     - f1-compact-floorplan.rst
   * - F3
     - F2 with ``PLACE_DENSITY`` 0.55
     - release 2.0 floorplan trial: fullest region 75.5%
     - +37.2 (GRT, 800 ps)
     - 0
     - +6.3 (FF, GRT)
     - 532
     - not routed
     - not recorded
     - not recorded
     - f1-compact-floorplan.rst
   * - S25
     - c56afcc's layout (F2 routed), ``signoff run`` of the 1.25 GHz configuration in place
     - first sign-off of 2.0: 28 checks pass, ``record`` fails on 1.5's figures; 600 hold buffers, 56,095 cells
     - +48.9 (800 ps)
     - 0
     - +6.3 (FF)
     - none
     - 0 (deck)
     - 56,095
     - 8,695.4, 73.6%
     - s25-compact-closure.rst
   * - K8
     - 5b3f979's ``make layout`` (clock gate groups)
     - 302 hold buffers, 10 on scan links; insertion 252.7 ps, spread 20.7 ps
     - +48.7 (flow)
     - 0
     - +6.1 (FF)
     - none
     - 0 markers
     - 56,371
     - not recorded
     - s25-compact-closure.rst
   * - P6
     - K8's settings with the placer's buffering taken back
     - stopped at placement: -157 ns TNS in global placement, ``scan_en`` without its tree
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reached
     - not reached
     - s25-compact-closure.rst
   * - C4
     - K8 with the repair giving slack beyond its aim back for area
     - cell-count trial, not taken
     - +44.8 (flow)
     - 0
     - +6.1 (FF)
     - none
     - 0 markers
     - 56,278
     - not recorded
     - s25-compact-closure.rst
   * - C5
     - 381398f's ``make layout`` (``SETUP_SLACK_MARGIN`` 15)
     - cell-count trial, taken: 340 hold buffers, SLVT share 12.9%
     - +29.8 (flow)
     - 0
     - +6.1 (FF)
     - none
     - 0 markers
     - 55,662
     - not recorded
     - s25-compact-closure.rst
   * - E9
     - 7706b58's ``make eco-final``, ``eco-own-checks`` and ``eco-signoff`` on S26's layout
     - rehearsal on 2.0: 10 spares from 4 clusters, 25 nets rerouted; own checks 7 of 8 (cell count); SIGNOFF PARTIAL, 24 passed, 5 left out
     - +29.8 (flow)
     - 0
     - +6.1 (FF)
     - none
     - 0 markers
     - 55,662
     - 8,666.5, 73.5%
     - e9-eco-rehearsal-2-0.rst
   * - S26
     - 381398f's ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
     - release 2.0: SIGNOFF PASS at both grades, 28 checks each; hold comparison, hand-off and comparison pass; own checks fail on the cell count
     - +31.0 (800 ps), +140.0 (909 ps)
     - 0
     - +6.1 (FF)
     - none
     - 0 (deck)
     - 55,662
     - 8,666.5, 73.5%
     - s26-release-2-0.rst
   * - S27
     - 5ccdefa's ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
     - release 2.0 with the release bars: SIGNOFF PASS at both grades, 29 checks each (``record`` passing), the same DEF as S26; RTL freeze and its proof pass; own checks fail on the cell count
     - +31.0 (800 ps), +140.0 (909 ps)
     - 0
     - +6.1 (FF)
     - none
     - 0 (deck)
     - 55,662
     - 8,666.5, 73.5%
     - s26-release-2-0.rst
