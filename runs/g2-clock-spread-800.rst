=====================================================
G2 and K4: the 1.2 RTL routed at 800 ps, clock spread
=====================================================

Run G2 takes the RTL of release 1.2 through the whole layout flow at 800 ps: the build of run
G1 with the layout constraints of 3bf46de, where ``scan_en`` has four cycles from its port,
and the spread report after each timing step (``make layout THREADS=6``). Run K4 is G2 with
every clock gate moved to the centre of its registers before the tree
(``CLOCK_GATES_AT_REGISTERS=1`` in ``scripts/cts_pre.tcl``, rerun from the tree).

With ``scan_en`` timed as in mode shift, the placement's own repair met 800 ps (it had ended
22.8 ps short in G1), and the tree stage ended at +37.8 ps where G1 had -98.1 ps. G2 routed at
+41.4 ps setup at SS and +6.1 ps hold at FF in the flow's final report.

The register clock spread at SS (latest minus earliest register clock arrival, spare flops
included) after each step:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - G2
     - K4 (gates at their registers)
   * - After the tree
     - 15.1 ps
     - 20.3 ps
   * - Global route, after repair
     - 20.0 ps
     - 25.9 ps
   * - Routed, after repair
     - 18.5 ps
     - 25.8 ps
   * - Final (``make clock-report``)
     - 20.4 ps
     - 26.2 ps
   * - Mean register insertion delay at SS
     - 270.5 ps
     - 324.3 ps
   * - Clock buffers, hold buffers
     - 585, 426
     - 532, 468
   * - Setup at SS, hold at FF (final report)
     - +41.4, +6.1 ps
     - +38.8, +6.1 ps
   * - Placed cells
     - 52,377
     - 51,986

In G2 the earliest branches at the end are the column-sum update gate of ``u_tensor`` and the
configuration and PDAF words (259 to 262 ps), the latest the column-sum write-back halves and
the interpolator's tap stages (272 to 277 ps); each branch stays within 5 ps. The 31.8 ps of
release 1.2 (run K1) was a tree built at 909 ps; at 800 ps the same flow builds one that
meets the bar of 26.2 ps.

K4 moved gates by up to 126 um, because several gates clock registers across the whole width
of the slices. Their branches then start far from the tree's trunks and end 54 ps later on
average, with more spread, hold buffers and less setup slack. It was not kept: gates stay
where timing-driven placement puts them (specification, Clock plan). Both runs are scratch
builds; only their logs were kept.
