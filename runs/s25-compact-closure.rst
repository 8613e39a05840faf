=========================================================
S25, K8, P6, C4, C5: first sign-off and closure of 2.0
=========================================================

Run S25 signed off the first full layout of release 2.0, the floorplan of run F2
routed with the scripts and settings of commit c56afcc, with
``signoff run signoff/rmsc_compact_1250mhz.toml -j 7`` on the layout in place. Every
check passed but ``record``, whose table still held the figures of release 1.5, so
the verdict was SIGNOFF FAIL. The grade at 909 ps was not run on this layout.

::

   PASS  slack        54 of 54 items passed, 700 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  drc          3 of 3 items passed, 1093 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rmsc_compact_1250mhz (not signed off): 28 passed; failed: record

The same layout missed two targets of the project's own checks. It held 600 hold
buffers against the bar of 500, and 56,095 placed cells, 12.2% above the 50,000 of
the statement of work where the outline check allows 10%.

Hold buffers
============

Of the 600 hold buffers, 260 sat in front of ``u_interp.s15_taps``, one on each
link of the tap shift from ``s14``. The two stages stand in adjacent columns of
the slice bands and their clock gates 1.1 um apart, but the tree reached the gates
through different branches from the root. The hold check of each link then times
the launch early and the capture late over almost the whole tree, and only 3 ps of
pessimism is taken back::

   clkbuf_leaf_24_clk/Y   84.4   u_interp.u_gate_s14.u_icg/GCLK   95.3  (launch, early)
   clkbuf_leaf_28_clk/Y  101.1   u_interp.u_gate_s15.u_icg/GCLK  114.9  (capture, late)
   u_interp.s14_taps[100]/CLK 134.5, s15_taps[100]/CLK 161.0, pessimism -3.0 ps
   slack without the buffer about +0.2 ps (aim 6 ps, bar 5 ps)

Run K8 moved the gates of linked stages onto one clock net after the tree
(``scripts/clock_groups.tcl``, specification, Clock tree), on commit 5b3f979. Gates
within 20 um whose registers share 32 direct links or more, and whose clock pins
lie within 6 ps of each other at SS, go onto the net of the earliest. A first try
left that net's driver as built, and the eight gates of the group slowed it by
about 10 ps, so the spread at the tree grew from 20.7 to 31.5 ps. A second sized
the driver for the earliest arrival, which pulled the window's pair 13 ps early and
left 169 hold buffers on ``u_window.s8_tap_pixel``. The driver is now sized to keep
the earliest gate's arrival, and K8 is that third version.

Placed cells
============

K8 had fewer hold buffers but more cells, 56,371, because the setup repair after the
tree added 1,240 buffers and took out 545 (S25: 957 and 614), aiming 30 ps past the
period. Three attempts were made at the cell count:

* P6 took the placer's own buffering back (``-keep_resize_below_overflow 0`` in both
  global placements). Placement ended with -157 ns of total negative slack, and
  ``scan_en`` had no buffer tree, so chain stitching stopped. Not pursued.
* C4 set the repair on K8 to give slack beyond its aim back for area, an option of the
  router's own (tools/README.rst, Notes). It gave 56,278 cells and +44.8 ps of setup.
* C5 lowered ``SETUP_SLACK_MARGIN`` from 30 to 15 ps on K8 (commit 381398f). It gave
  55,662 cells, +29.8 ps of setup at 800 ps and an SLVT share of 12.9%.

About 4,300 of the 4,395 repair buffers of C5 come from the timing-driven global
placement, which buffers long and heavily loaded nets twice before the tree; the
rest of the flow now adds about 100. C5's settings were taken, and the count stays
1.3% over the outline check's tolerance (README, Open items).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Figure (flow's reports, routed)
     - S25
     - K8
     - C4
     - C5 (taken)
   * - Hold buffers, of them on scan links
     - 600, 8
     - 302, 10
     - 315, 8
     - 340, 9
   * - Hold buffers at ``u_interp.s15_taps``
     - 260
     - 0
     - 0
     - 0
   * - Repair buffers (``rebuffer*``)
     - 4,527
     - 5,078
     - 5,051
     - 4,395
   * - Placed cells (outline check)
     - 56,095
     - 56,371
     - 56,278
     - 55,662
   * - Setup at SS, 800 ps; hold at FF
     - +48.8, +6.3 ps
     - +48.7, +6.1 ps
     - +44.8, +6.1 ps
     - +29.8, +6.1 ps
   * - Register clock insertion at SS, mean and spread
     - 251.4, 24.2 ps
     - 252.7, 20.7 ps
     - 246.7, 22.2 ps
     - 252.0, 23.0 ps
   * - SLVT share
     - not read
     - 15.4%
     - not read
     - 12.9%

K8, C4 and C5 ran with 4 threads in clones of the repository. K8 came out the same
with 8 threads in the checkout. Neither the grade at 909 ps nor the own checks other
than the outline, the SLVT share, the spares and the slices were run on the trials.
