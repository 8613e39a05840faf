======================================================
S3: whole sign-off of the layout with the layered grid
======================================================

``signoff run signoff/rmsc.toml`` (``-j 8``) ran on ``make layout`` of commit
f8725ab, the frozen RTL with the grid of run S2, in 28 minutes. Its verdict
was SIGNOFF FAIL only because signoff/pending still held the two DRC rows of
run S1, under which nothing fails any more; with those rows removed (this
commit) the open items are ``ir`` and ``record``. The layout is the same as
S2's (50,816 cells, the same slack in the flow's report), so the flow repeats
exactly at a fixed thread count. The own checks pass on it
(``make own-checks``), and so does the floorplan check.

Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    FAIL  drc          3 of 5 items passed
            fail pending/rule/M6.W.2: nothing fails under the pending row rmsc:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row rmsc:drc:rule/V7.M7.EN.1: remove the row
    PASS  mutants      2 of 2 items passed
            fail drop/VDD: 4.2876 % (at most 2), 30 mV at u_flags.u_pdaf.u_ram (9.44, 38.88) [open]
            fail drop/VSS: 2.617 % (at most 2), 18.3 mV at rebuffer2541 (186.921, 62.1) [open]
    SIGNOFF FAIL rmsc (not signed off): 26 passed; failed: drc; open: ir, record

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (report.json)
     - Value
   * - Setup slack, worst over modes and corners
     - +32.0 ps
   * - Hold slack, worst
     - +5.7 ps
   * - Clock latency at SS, skew, port skew, clock slew (TT)
     - 295 ps, 39.9 ps, 20.2 ps, 28.0 ps
   * - Placed cells, cell area, macro area, utilization
     - 50,816, 7,507.9 um2, 13,304.7 um2, 57.9%
   * - Power at TT on the workload (SRAMs at the stated figures)
     - 70.4 mW, of which 47.7 mW macros (estimate)
   * - Static IR drop
     - 4.29% VDD, 2.62% VSS (open)

.. image:: s3_routed.png
   :width: 600
