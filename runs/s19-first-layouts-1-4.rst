==========================================================
S19: the first layouts of release 1.4 and what they failed
==========================================================

Run S19 is the first series of ``make layout THREADS=8`` runs with the changes of release
1.4 (mode capture, spare flops on the chains, SLVT clock tree, the renamed ports), each in a
clean clone, with sign-off and the own checks run on them as they came. Each stopped on one
finding, which was fixed before the next.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Run
     - Commit
     - Finding
     - Fix
   * - S19a
     - cd79a68 (before the port renaming)
     - ``signoff run signoff/rmsc_1250mhz.toml``: ``electrical`` failed, ``port_buffers``:
       "1 ports meet logic with no buffer or pad between: scan_en". The scan_out gates were
       joined to the port's own net after placement had buffered the ports. In modes func and
       shift ``scan_en`` is held by case analysis, so the check had not judged it before mode
       capture.
     - bf7cf94: the stitching and the spares take ``scan_en`` behind its port buffer
   * - S19b
     - bf7cf94
     - Register clock spread at SS 26.4 ps in the final report and 26.2 ps in
       ``make clock-report`` (bar 26.2 ps). The tree came out at 23.3 ps, global route took it
       to 27.7 ps. The early end was the interpolator's S12 gate and the tensor's S5 gate
       (239.6 and 238.6 ps), the late end the line buffer's read and hold gates (262.4 ps).
     - 2bbc39d: pads in front of the earliest leaves after the tree, aiming at 20 ps
   * - S19c
     - 2bbc39d
     - Spread 22.3 ps (``make clock-report``; 23.2 ps in the final report), but the floorplan
       check failed on the placed and the final layout: "chains in their own columns, west to
       east (largest overlap 1.67 um, at most 1.0 um)", 1.94 um on the final layout. The
       border of chains 5 and 6 fell in the slice column at x = 219.35 um, and flops that
       legalization moved after stitching crossed it.
     - bec180b: the chains are stitched after detailed placement, by the legal places
   * - (trial)
     - bf7cf94 with ``-max_skew 20``
     - Tree spread 11.5 ps and routed 18.3 ps, but the insertion rose by 40 ps to a flow's
       mean of 294.8 ps, over the 266 ps bar. Not taken.
     -

Figures of S19b and S19c, from the flow's final report and ``make clock-report``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S19b (no pads)
     - S19c (pads)
   * - Setup at SS, hold at FF (flow)
     - +52.7, +6.4 ps
     - +51.8, +6.1 ps
   * - Register clock spread at SS, tree / global route / final
     - 23.3 / 27.7 / 26.4 ps
     - 20.2 / 23.5 / 23.2 ps
   * - Mean register insertion at SS (flow)
     - 249.6 ps
     - 249.3 ps
   * - Leaves padded
     - none
     - 12
   * - Hold buffers (scan links), clock buffers
     - 133 (13), 623
     - 217, 635
   * - Placed cells
     - 54,097
     - 54,221

Sign-off of S19b passed every check that ran before it was stopped for the next layout
(lock, placement, design, size, grid, structure, lvs, equiv, crossings, bench, parasitics,
slack with mode capture, corners, rtl). Mode capture on the layout of release 1.3 passed as
well (setup at SS +844.9 ps on ``scan_en`` to ``scan_out[0]``, +2,319.6 ps on ``scan_en`` to
a clock gate's test enable; hold at FF +6.2 ps), from ``signoff run --only
slack,sdc,constrained,exceptions``.
