=====================
Design review results
=====================

The architecture plan was reviewed against the statement of work before design
work started, by reviews that had only those two documents. This table keeps
each finding with its failing case, severity, the fix taken into the
specification, and the test or run that covers it. The status column says
what has actually been run. R12 came from the first global route and changed
the floorplan of the plan. R13 to R17 are cases from a second reading of the
plan against the statement of work, made after the RTL freeze; each held for
the plan, and the frozen design already handles each of them, so none changed
the RTL. Each of R13 to R16 has a directed bench run, and a broken copy of the
RTL that fails it (``make review-faults``, ``scripts/review_faults.py``).
R18 to R21 come from reading the function of release 1.1 against the statement
of work. Each is a reading that the specification had made without stating
it, and none changes the RTL. The specification now states each one with its
reason, and R18 is listed in the README as a known weakness.
R22 to R33 come from a review of the plan of the 1.25 GHz grade
(specification, Speed grades) by a review that had only the statement of work,
the specification and the interface description. Each fix went into the
specification before the RTL of release 1.3; the status column gives the run
of the 1.3 RTL or layout that covers it.
D1 to D4 come from reading the plan of release 1.5, the ``DEFECT`` register
made in metal on the layout of 1.4, for faults before the RTL patch was
written. C1 to C4 come from reading the plan of release 2.0, the compact
derivative, against its budgets. The slot was 29,300 um2 when the plan was
read, and C2 made it 31,000 um2. C5 comes from reading the bench of release
2.0, whose RTL takes the change of 1.5 into the base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 20 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The kit's ``fakeram_256x128`` model ORs a write into the old word, so a
       lane written with 0x155 and later with 0x2AA reads 0x3FF from row 16 on.
     - high
     - Own models of all three macros, in which a write replaces the word and
       the output is unknown after any cycle that is not a read.
     - Bench run ``workload`` (a 40-row stripe, more than 32 rows of distinct
       content) against the reference model.
     - bench run ``workload`` passes (40-row stripe, bit-exact)
   * - R2
     - Line-buffer read data used after it stops being valid: at full rate the
       write on beat ``2g+2`` replaces the read data.
     - high
     - Read words captured in registers enabled by the read strobe and held
       until the group is used and written back; the stage plan in the
       specification (Pipeline and latency).
     - Bench runs ``workload`` (full rate) and ``idle`` (random idle cycles).
     - bench runs ``workload`` and ``idle`` pass
   * - R3
     - Row sums subtract the previous row's last seven column sums.
     - medium
     - The row flag, carried to the row-sum stage, clears the sums and the
       seven-deep delay.
     - Bench run ``texture`` (rows of strongly different texture).
     - bench run ``texture`` passes; a model variant without the clear changes 12,091 of its 17,170 classes
   * - R4
     - A short or slipped row corrupts the column sums and the line buffer for
       the rest of the stripe.
     - high
     - Early row flag, 513th beat or packet beat inside a row ends the stripe
       as an error; pixel beats are dropped until the next frame flag.
     - Bench run ``errors``.
     - bench run ``errors`` passes
   * - R5
     - A register packet one cycle after a stripe's last beat is dropped, and a
       packet starting inside the idle window loses its header.
     - high
     - Every packet beat is taken, headers are marked, data beats without a
       header are ignored, registers go to shadow copies that take effect at
       the next frame flag.
     - Bench run ``packets``.
     - bench run ``packets`` passes
   * - R6
     - Scan shift writes random words into the tables.
     - medium
     - Each SRAM wrapper holds ``ce_in`` low while ``scan_en`` is high; tables
       are reloaded after scan.
     - Scan shift simulation of the final netlist.
     - scan-shift simulation (own check) passes on the placed and routed netlists, no SRAM enable with ``scan_en`` high
   * - R7
     - Reset in mid-stripe restarts the stripe at the wrong row.
     - medium
     - After reset pixel beats are dropped until a frame flag; a beat in the
       first cycle after reset is taken normally.
     - Bench run ``reset``.
     - bench run ``reset`` passes
   * - R8
     - With ``TAPS`` below 16, an entry whose 16 weights sum to 128 turns a
       flat field of 1023 into 959.
     - medium
     - The specification requires weights ``TAPS`` to 15 to be zero and the
       first ``TAPS`` to sum to 128.
     - Bench run ``flat`` at the chosen ``TAPS``; model self-test at 12 taps;
       tables written for 12 taps on the RTL at 14 (``make table-compat``).
     - bench run ``flat`` passes at 12 taps (release 1.0) and at 14 (release
       1.1); model self-test passes; four cases with 12-tap tables match on the
       14-tap RTL, and a wrong expected pixel fails
   * - R9
     - Only M6 runs west to east over the line-buffer SRAMs, and all their
       nets would cross the easternmost one.
     - high
     - Pair channels hold the read registers, write-back merge and address
       drivers, so about 120 nets a pair cross.
     - Global-route congestion map of the first placement (runs/).
     - run R2: M6 over the SRAM row 16% to 35% of free tracks, ``u_cs`` 55%, all below 70%
   * - R10
     - Rotated kernel-table SRAMs cannot be routed: their pins would lie on
       one horizontal line.
     - high
     - ``u_kt0``, ``u_kt1`` and ``u_pdaf`` keep vertical pin edges (R0 or MY).
     - Floorplan check in CI (macro orientation); router marker count.
     - floorplan check in CI passes and fails on a turned ``u_kt0``; router markers 0 (run R2)
   * - R11
     - Hold buffers on 1,567 SRAM inputs and scan overrun the cell budget.
     - medium
     - SRAM clocks run about 50 ps ahead of their launching registers, each
       balanced in the tree behind a lead chain that is removed afterwards;
       scan chains are ordered by the tree; tree, scan and hold cells counted
       from the first placement before ``TAPS`` is set.
     - Hold-buffer and placed-cell counts in runs/ after the first clock tree;
       hold buffers by class (``make hold-report``).
     - run R2: 5,973 hold buffers (about 3,500 on scan links); run S5: 4,701
       (2,791 on scan links, 633 on SRAM inputs); run S7: 378 (17 on scan
       links, 42 on SRAM inputs) and 46,620 placed cells; run S10 at 14 taps:
       1,086 (16 on scan links, 109 on SRAM inputs) and 50,539 placed cells;
       see runs/
   * - R12
     - Turned by 90 degrees along the north edge, as the plan allows,
       ``u_cs`` (``fakeram_256x128``) has no pin that the router can reach
       (``DRT-0073`` on 265 pins in every turned orientation).
     - high
     - ``u_cs`` stands upright at the east end of the SRAM row, pins east
       toward the tensor (specification, Floorplan and clocking).
     - Runs P4 and P5; router marker count of the routed layout.
     - run R2: 0 markers
   * - R13
     - Idle clocks between an odd beat and the next even beat, also between
       beat 511 and beat 0 of the next row. Read registers that reload in the
       gap (beat 511 has already read group 0 for the next row) would write
       the wrong word back as group 255 of the slot and of ``u_lb5``,
       corrupting older rows.
     - high
     - Already handled: the read and hold registers load only on taken beats,
       and the write-back word comes from the hold registers (specification,
       Pipeline and latency).
     - Bench run ``gaps`` (two idle clocks after every odd beat; then 1, 2 and
       40 idle clocks after beat 511 only).
     - bench run ``gaps`` passes; a copy whose hold registers load on every
       clock fails it
   * - R14
     - A register packet in the three cycles after a stripe's last pixel beat
       and the frame flag in the fourth: the last pairs of the old stripe are
       still in the classifier when the new values take effect.
     - high
     - Already handled: the phases travel with each beat, and ``RATIO`` and
       ``FLOOR`` are latched at S10 as the new stripe's first beat passes
       (specification, Configuration).
     - Bench run ``boundaries``, stripes 1 to 3 (15 of the 17 pairs in
       flight would change class with the new thresholds, 15 of 15 with the
       new phases).
     - bench run ``boundaries`` passes; a copy without the S10 latch fails it
   * - R15
     - The last data beat of a PDAF word directly before a frame flag: a
       write issued a stage later than the frame beat's read meets it on the
       single port of ``u_pdaf``, and either the word or the read is lost.
     - high
     - Already handled: the word is written while its last beat is in the
       input register, and reads are issued from the same stage
       (specification, Configuration).
     - Bench run ``boundaries``, stripes 4 and 5 (a lost last word would
       change 257 and 1,389 pairs); a port check bound to ``rmsc_pdaf`` in
       the RTL runs of ``make review-faults``, with a second check bound to
       ``rmsc_ingress``: every read comes from a taken pixel beat, and each
       beat's flags come from the word of its own pattern row and half, read
       in its own stripe.
     - bench run ``boundaries`` and both checks pass on all ten cases; a
       copy in which the read wins fails the bench, one in which the write
       wins fails the port check and the four-state bench. The two checks
       also catch the three mutants that signoff's mutant check leaves alive
       (``bad_5`` to ``bad_7``). They are not part of signoff's bench, which
       refuses a bind into the design.
   * - R16
     - A packet after a complete row in the middle of a stripe looks like a
       legal packet after the last row; the plan allows either ending the
       stripe or going on, and says nothing of finished pairs.
     - medium
     - Specified: any packet after a complete row ends the stripe, later pixel
       beats are dropped until a frame flag, and pairs completed before the
       packet still leave (specification, Ingress). The RTL and the model
       already did so.
     - Bench run ``boundaries``, stripe 5 (packet after row 20 of 30) and a
       packet directly after the last pixel beat of stripes 1 to 4.
     - bench run ``boundaries`` passes; a copy that stays active after a
       packet fails it
   * - R17
     - Turning ``u_cs`` by 90 degrees, as the plan allows, puts a FinFET
       macro's fins and gates in the forbidden direction; only its abstract
       is seen, so placement, routing, DRC and LVS would all pass.
     - high
     - Already handled by R12: every SRAM stands in R0 or MY, ``u_cs`` upright
       at the east end of the SRAM row. The specification now allows only
       R0, MY, MX and R180 (Floorplan and clocking, Macros).
     - Floorplan check in CI: every macro unturned.
     - floorplan check passes, and fails on a copy with ``u_kt0`` turned
   * - R18
     - A sharp step from 200 to 800 whose first bright column is even (500)
       gives ``gx = gy = 0`` in every bin, because the gradients are taken
       inside each 2x2 bin, so the pairs around it are classed as a flat area.
       The same step at column 501 is classed as an edge.
     - medium
     - None in the RTL. The specification (Structure tensor, Bins, gradients
       and products) derives the gradients inside the bin from the 15x15-pixel
       window and the 14-column stripe overlap of the statement of work, and
       states the consequence.
     - Case ``edges``, stripes 1 and 2 (steps at columns 500 and 501): the
       generator writes the classes around the step
       (``tests/cases/edges.classes.txt``) and stops unless they differ at
       exactly the pairs whose tensor window holds the step's bins; ``make
       edge-classes-fails``; bench run ``edges``.
     - classes differ at columns 494 to 506 in 5 of 5 output rows (o1h0
       against o0h1); the class check fails with the even step moved to 501;
       bench run ``edges`` passes on the RTL of 2.0. Stripes 1 and 2 repeat
       the two-stripe case of 1.4 cycle for cycle, which failed against
       outputs modelled with bins anchored one column east (32 pairs at
       columns 496 to 502 differ)
   * - R19
     - With the step at column 501 and column 501 flagged on every even row,
       every bin of the edge holds a flagged pixel and is dropped, so the pairs
       at columns 494 to 506 are classed as a flat area instead of an edge.
     - low
     - None in the RTL. The specification states that the tensor drops a bin
       with a flagged pixel instead of reading patched values, because a
       patched value needs rows that have not arrived or have been
       overwritten, and the column sums would not stay exact.
     - Case ``edges``, stripes 2 and 3 (the step at column 501 without and
       with the flagged column): class report and check as for R18; bench run
       ``edges``.
     - classes differ at columns 494 to 506 in 5 of 5 output rows; the class
       check fails with no pixel flagged; bench run ``edges`` passes on the
       RTL of 2.0. The case ``masking`` of 1.4, which stripes 2 and 3 replace,
       failed against outputs modelled with a tensor that reads flagged bins
       (20 pairs at columns 496 to 504 differ)
   * - R20
     - The statement of work sums the products over a 15x15-pixel window, but
       a window of whole 2x2 bins is 14 or 16 pixels wide, and the
       specification did not say which.
     - low
     - The specification says that the window is the 7x7 bins, 14x14 pixels,
       whose anchors lie in the 15x15 pixels centred on the block's top-left
       pixel, which keeps it centred on the 2x2 block.
     - Specification, Structure tensor; the model sums exactly these bins.
     - stated; the model and the RTL agree on all twelve bench cases
   * - R21
     - One kernel entry serves four positions of the 8x8 period, whose taps
       lie at different offsets (two or four tap lists for each pixel). With
       phase class 0, tap 0 is the output pixel itself at (0, 0) and (4, 4)
       but the pixel above it at (0, 4) and (4, 0). At 14 taps, 32 of the 64
       tap lists end partway through a ring of equal distance.
     - low, for table authors
     - None in the RTL, because the statement of work fixes 128 entries. The
       specification (Kernel selection, Taps) states the sharing, and the
       integration guide (Kernel tables) lists for each entry the positions
       that share it, their tap offsets and where each list ends.
     - ``doc/kernel_taps.rst``, written by ``model/gen_taps.py --entries``;
       CI checks that it is current.
     - table written for ``TAPS`` = 14 and included in the integration guide;
       the currency check passes and fails on a changed copy
   * - R22
     - A register packet right after a stripe's last pixel beat (header at
       ``n+1``, ``RATIO`` data at ``n+2``) and the frame flag at ``n+3``: the
       new stripe's first beat passes S10 at edge ``n+13``, and with a fifth
       classifier register the last pair is classed at edge ``n+14``. If any
       stage after S10 read the copy in effect, that pair would take the new
       stripe's ``RATIO``.
     - high
     - None needed in the RTL of 1.2, which latches ``RATIO`` and ``FLOOR``
       at S10 and carries them with the pair; the specification now says so
       for every added classifier stage (Speed grades).
     - Bench run ``boundaries`` (the R14 case at the same gap); the broken
       copy ``bad_2`` of ``make review-faults`` on the 1.3 RTL.
     - bench run ``boundaries`` passes on the 1.3 RTL (run G3's commit); ``bad_2`` fails it
   * - R23
     - The S7 to S8 column-sum update of ``u_tensor`` misses 800 ps by
       18 ps in run G1, and the plan added no stage there. A stage after
       the ``u_cs`` read would leave the write-back's register straight on
       the SRAM pins and move the row sums and the class, so the latency
       would become 24.
     - high
     - The half of the stored word that a beat updates is selected one beat ahead into ``s8_stored_sum``, which takes the half-select off the update path; the ``u_cs`` schedule and the latency stay.
     - Placed timing of the 1.3 RTL at 800 ps by unit (run G3).
     - the column-sum update placed at +38.0 ps (run G3), from -18.4 ps (run G1)
   * - R24
     - The plan's "about 700 ps for logic and wire" leaves out the 5% OCV
       on the path and the capture clock and the register clock spread:
       with 50 ps clock-to-output and 20 ps setup, 700 ps of logic misses
       by 37.5 ps at no spread and by 63.7 ps at 26.2 ps.
     - medium
     - The specification derives the budget (639 ps at 26.2 ps of spread,
       664 ps at none) and sets a placement aim of +30 ps or better, since
       placement has the derates but an ideal clock.
     - Placed timing (run G3) against the routed timing of the same RTL
       (run G4).
     - stated; run G3 placed at +11.2 ps worst (the repair aims 30 ps past zero), run G4 routed at +41.0 ps
   * - R25
     - The clock plan pads whole gated branches with buffers of about
       17 ps inside a tree bounded at 25 ps: a branch 11.5 ps early over a
       free tree spanning 24 ps leaves 31.7 ps, and a branch 3 ps early
       ends 13.7 ps late.
     - high
     - The flow reports the spread after every timing step. On the 1.2 RTL at 800 ps it was 20.4 ps routed (run G2), and gates placed at their registers' centre made it 26.2 ps (run K4), so the plan keeps the gates where placement puts them and pads early branches only should the routed spread exceed the bar.
     - Runs G2, K4 and the release layout's clock report (``make clock-report``).
     - 22.6 ps routed at SS on the release layout (run S17), no padding needed; 20.4 ps on the 1.2 RTL (run G2), 26.2 ps with gates at their registers (run K4), 28.9 ps with a 15 ps bound (run K5). Release 1.4 pads single leaves at their driver rather than whole branches, after the tree and after routing: 26.4 and 26.6 ps without the pads after routing (run S19), 21.9 ps with them (run S20)
   * - R26
     - Padding matched at SS shifts the branches again at FF, and pads
       after the scan order lose the links' hold; the SRAM lead shrinks at FF.
     - medium, risk
     - No padding was needed; hold is repaired at both corners after the tree and on the routed layout with the open extractor, and the hold buffers are counted by path.
     - Hold buffers by path (``make hold-report``) and hold at FF in both
       modes on the release layout.
     - hold at FF +6.2 ps in both modes at sign-off, 176 hold buffers, 12 on scan links (run S17). In 1.4 the routed pads come before the routed hold repair, which reads sign-off's extraction at both corners: hold at FF +6.0 ps in modes func, shift and capture, 160 hold buffers, 12 on scan links (run S20)
   * - R27
     - The interface description still gave 21 cycles of latency, a last
       kernel read 15 cycles after the last pixel beat and a 909 ps clock,
       so a bench written from it fails on every pair.
     - medium
     - Interface description and specification give 23 cycles, 16 cycles
       and both grades' periods.
     - The top-level bench measures the latency from the first pair and
       checks it on every pair; ``goals`` of both sign-off configurations
       read ``bench_max_latency_cycles``.
     - corrected; the bench measured 23 cycles on every pair of all twelve runs
   * - R28
     - "The classifier runs S11 to S14 in five registers" counts four
       registers, against S10 to S14 in the stage table.
     - low
     - Specification: S10 to S14, with the latch at S10.
     - Text.
     - corrected
   * - R29
     - "At 800 ps that is 28.75 ns": 23 cycles of 0.8 ns are 18.4 ns.
     - low
     - Specification: 18.4 ns at 800 ps, 20.9 ns at 909 ps.
     - Text.
     - corrected
   * - R30
     - Signals that travel beside a pair (phase class at the kernel address,
       row and frame flags, valid bits through the added multiply stage) are
       not named; a phase class taken one pair off flips bit 0 of every
       kernel index, and a row flag one stage off is lost.
     - medium, risk
     - The specification lists every such signal and the stage where it
       joins; the RTL carries them in ``pair_t`` with the pair.
     - Bench runs ``workload``, ``texture`` and ``boundaries`` (every pair,
       its flags and the kernel index compared with the model); unit benches
       of the re-pipelined units.
     - bench runs pass on the 1.3 RTL (15 of 15 runs); unit benches pass and fail with the old depth constants
   * - R31
     - The evidence for "only three units" comes from placement with an
       ideal clock: paths into the SRAM pins lose the 50 ps lead only after
       the tree.
     - medium, risk
     - Paths are read again after the tree and after routing.
     - Run G1 through the tree: the worst paths after repair were those of
       ``scan_en`` (a layout constraint), and no SRAM input path failed
       after the fix; runs G3 and G4.
     - run G2's tree and routed stages met 800 ps with no SRAM path among the worst
   * - R32
     - New registers of the added stages get no bit-slice bands, and a
       group-count register fixed at one end keeps its 120 um wire in one
       stage.
     - low, risk
     - The slice script places the taps at their new stages; the group sums
       and counts are not sliced (the statement of work's slices are the
       window, sum and interpolator pipeline registers), so placement puts
       them between their ends.
     - Own slice check (``make own-slices``) on the release layout.
     - all 5,454 scripted registers within 1 um of their sites (run S17)
   * - R33
     - ``rst_n`` low for one cycle at ``m``: if the input register's valid bit
       were cleared at edge ``m+2``, the beat of cycle ``m+1`` would be lost,
       against "a beat in the first cycle after reset ends is taken".
     - low, risk, not new
     - None: the input register's valid bit takes ``rst_n`` of its own
       cycle, not the registered reset, so the beat of cycle ``m+1`` is
       taken (specification, Reset).
     - Bench run ``reset`` (an access in the first cycle after each reset).
     - bench run ``reset`` passes on the 1.3 RTL
   * - D1
     - A defective column drops out of the structure tensor, because a bin
       with a flagged pixel adds nothing: with ``DEFECT`` on an edge, the
       pairs around it lose the edge's orientation.
     - high
     - The specification states it as a property of the change (section
       Defective column); the patch still repairs the pixels.
     - Case ``defects``, which the bench of 2.0 runs among its twelve runs:
       the step at column 501 of case ``edges`` with ``DEFECT`` at 501 and no
       PDAF pixel flagged, whose class report must differ from the same stripe
       with ``DEFECT`` off at exactly the pairs 494 to 506;
       ``make defect-classes-fails`` shows that check failing.
     - the classes differ at exactly 494 to 506 in every output row; at
       release 1.5 the bench passed ``defects`` on the ECO RTL and the changed
       layout (run S23); on the RTL of 2.0 it passes at both grades and on
       both netlists (run S26), and ``make defect-classes-fails`` shows the
       check failing with bit 15 of the write clear
   * - D2
     - The bench has twelve runs at most and release 1.4 lists twelve, and
       the locked testbench reads its cases only from ``tests/cases``.
     - high
     - At release 1.5 the ECO design's run list was the eleven cases of 1.4
       that never write index 4 and one new case, ``defects``, generated by
       the patched model and committed in ``tests/cases``, while ``packets``
       stayed in the list of 1.4. From 2.0 the model holds the change, and the
       bench of the RTL runs ``defects`` and ``packets`` within its twelve
       runs (C5).
     - At 1.5, the ECO flow's case generation and CI's bench on the ECO RTL.
       At 2.0, bench run ``defects`` among the twelve in CI's function checks,
       CI's check that the cases are current, and ``make rtl-freeze``, which
       fails unless ``rtl/`` and the model equal the patched copy of 1.5.
     - 12 of 12 runs passed on the ECO RTL and on both netlists (run S23);
       12 of 12 runs pass on the RTL of 2.0 at both grades (run S26), and
       ``make rtl-freeze`` passes
   * - D3
     - The spare mapper tried every order of the spares of a kind for each
       set of clusters, and eleven flops give 11! orders a set.
     - high
     - An assignment per kind at the least total wire length (Hungarian
       method), over a bounded number of cluster pools nearest the change.
     - ``make eco-map`` on the ``DEFECT`` patch of release 1.5, timed. That
       patch stands at commit 90ee5b4 and is no longer in ``eco/``, because
       2.0 takes the change into the RTL. The same mapper runs on
       ``eco/late_fix.patch`` in the rehearsal on the layout of 2.0 (run E9).
     - 2 to 3 minutes for 76 to 86 spares from 18 to 20 clusters (runs E5 to
       E8); about 22 s for 10 spares from 4 clusters on the layout of 2.0
       (run E9, by the times of its files)
   * - D4
     - ``DEFECT`` has one copy and takes effect at once, and a change of 11
       flops takes 11 of the about 24 clusters that could give cells while
       every logic cell stays within 30 um of a complete cluster.
     - medium
     - The specification shows, edge by edge, that the last pixel beat of a
       stripe is flagged with the old value, and states the rule of a real
       change: the clusters nearest the change, whatever the reach, with the
       reach left reported as capacity, not a bar.
     - Case ``defects`` (``DEFECT`` written in the packet right after a
       stripe's last pixel beat); the own spare check on the ECO layout. At
       2.0 also the front unit bench (``make unit-benches``), which writes
       ``DEFECT`` in the cycle after a stripe's last beat over that beat's
       column.
     - the case passes on the ECO RTL (run S23) and on the RTL of 2.0
       (sign-off's function checks of ``rmsc_compact``); reach of the complete
       clusters left 88.6 um, 10,472 logic cells beyond 30 um (run S23); the
       front unit bench passes on the RTL of 2.0 and fails on a copy whose
       defect match puts column bit 0 on the wrong pixel
   * - C1
     - The plan sized the outline as 1.x does, from the cell area, with the
       core height rounded to the nearest row pair. Its 2:1 core of 238.7 x
       119.4 um with the 1.08 um inset gives a die of 1.98:1, and a 2:1 die
       around that core is 29,554 um2, over the slot of 29,300 um2 that the
       plan had. In the slot of 31,000 um2, rounding to the nearest pair
       takes 227 pairs, a die of 249.48 x 124.74 um and 31,120.1 um2, again
       over the slot.
     - medium
     - The outline is the largest 2:1 die inside the slot on the row grid,
       with the core height rounded down to whole row pairs: 226 pairs, a die
       of 248.40 x 124.20 um, 30,851.3 um2 (specification, Outline).
     - The floorplan check (``make check-floorplan``) and its failing
       demonstration on the outline of 1.x (``make check-floorplan-fails``);
       the locked ceiling, ``die_area_um2`` at most 31,000 in
       ``signoff/rmsc_compact.limits.toml`` and
       ``signoff/rmsc_compact_1250mhz.limits.toml``, a goal of sign-off.
     - the floorplan check passes (run F2): aspect 2:1, the largest 2:1 die
       of the slot, 226 row pairs; on the outline of 1.x it stops with
       ``FAIL die area 37035.5`` and ``FAIL die is the largest 2:1 die``;
       sign-off's goal passes at both grades on the layout of 2.0, 30,851 um2
       against 31,000 (run S26)
   * - C2
     - The plan took 7,600 um2 of placed cells, 1,000 um2 below the
       8,618.6 um2 that the layout of 1.4 placed (run S20). In the slot of
       29,300 um2 the rows would then be 65% full on average, and the column
       east of ``u_cs`` 97% full with 60% of the cells there as in 1.4.
     - high
     - The budget takes 8,618.6 um2, the slot becomes 31,000 um2, and the
       logic is placed in regions sized by unit, so that no region is above
       about 70% full (specification, Floorplan of release 2.0).
     - The density by region of each trial placement
       (``scripts/report_density.py``) and its global-route overflow (runs F1
       to F3).
     - F2, the chosen floorplan: all rows 56.5%, every region from 29.1% to
       57.0% except the bands, which stay at 77.4%, above the aim (open);
       overflow 290, against 736 in F1 and 532 in F3
   * - C3
     - ``u_pdaf`` with its halos needs 18.9 um of width and 22.7 um of
       height. It fits neither in the strip of about 19 um below ``u_lb0``
       nor in the 13 um gap west of the row, and it must keep R0 or MY (R10).
     - high
     - It stays in the SRAM row at the west edge, 2.16 um (two halos, no
       row) west of ``u_lb0``, with its pins escaping north and south through
       the gap on M3 and M5. The ingress sits north of it, and the column
       east of ``u_cs`` is 75.8 um wide with it.
     - The floorplan check (``u_pdaf in the SRAM row, 2.16 um west of
       u_lb0``) and the macro placement log.
     - the check passes (run F2); the west column is 29.1% full (run F2)
   * - C4
     - The slice script gives every band rows in proportion to the widest
       band of each stage over the span from ``u_cs`` to the kernel tables.
       At the span of 40.3 um and the fill of 1.x (0.5) the 24 bands need 19
       rows each, 123.1 um against the core's 122.04 um, and the script stops.
     - high
     - The fill and the grouping change until the bands fit: ``SLICE_FILL``
       0.6 and ``SLICE_GROUP`` 2 give 16 rows a band, 103.7 um, with 9.18 um
       of rows above and below, and gaps of 1.8 um between column pairs for
       a spare flop or a logic cell (specification, Bit slices).
     - The slice script's band report on each trial (runs F1 to F3); the
       bit-slice checks, the flow's after detailed placement
       (``scripts/check_slices.tcl``) and the own one on the routed layout
       (``make own-slices``, which ``make signoff`` runs).
     - F1 14 rows (90.7 um), F2 and F3 16 rows (103.7 um, y 10.26 to
       113.94 um); on the routed layout of 2.0 all 5,454 sliced registers
       lie on their sites (own check, run S26)
   * - C5
     - The bench of release 1.5 dropped ``packets`` to run ``defects`` within
       twelve runs, and ``packets`` is the only run of R5. Target 3, a PDAF
       reload that wraps from word 127 to word 0 and a kernel word cut short
       by a register header were then in no run. That was acceptable while
       the base layers were those of 1.4, whose bench ran ``packets`` (D2),
       but the RTL of 2.0 is built again from the base layers up.
     - high
     - ``packets`` runs again, regenerated. Its write of 0xFFFF to index 4,
       which 1.4 ignored, now turns ``DEFECT`` on at column 1023, and the last
       32 columns of stripe 3 are 2x2 blocks with a bright column 1023, so that
       column is the only gradient in the last pair's tensor window. The
       generator stops unless some pair changes with ``DEFECT`` off.
       ``masking`` is merged into ``edges`` (three stripes, both class checks),
       which keeps the bench at twelve runs.
     - Bench run ``packets``; the generator's ``DEFECT`` check of
       ``packets``; CI's check that the cases are current.
     - bench run ``packets`` passes on the RTL of 2.0, 12 of 12 runs pass
       at both grades and on both netlists (run S26); 9 of the 4,688 pairs
       from the write to the end of stripe 3 change with ``DEFECT`` off, and
       the check stops with none changed on the stripe of 1.5
