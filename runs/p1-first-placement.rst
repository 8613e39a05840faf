========================================
P1: first synthesis and placement, TAPS
========================================

The first full-size run took the RTL of commit f152f96 at ``TAPS`` = 16
through synthesis at the slow corner, the floorplan, scan-flop swap, global
placement, chain stitching and detailed placement (``make place``), with the
flow of commit a9ef341.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells (first synthesis)
     - 47,839, of which 10,464 registers and 68 clock gates
   * - Synthesized area, cells and macros
     - 19,994.7 um2 (macros 13,304.7 um2)
   * - Die from 54% utilization, 2:1
     - 277.56 x 138.78 um
   * - Placed cells with scan flops (first placement)
     - 50,263, of which 3,768 SLVT (7.5%)
   * - Utilization after placement
     - 57% (scan flops, taps and repair buffers)
   * - Setup at SS, ideal clock
     - WNS -49.3 ps, TNS -136.9 ps, 7 endpoints
   * - Hold, ideal clock
     - -4.9 ps (``scan_in[6]`` to a scan input)
   * - Trial global route
     - converged, 10 edges over adjusted capacity, M6 at 20% overall

The worst setup paths start at the kernel data register (``u_ktable.s16_entry``,
the smallest scan flop driving 19 fF with a 248 ps slew) and run through the
first adder level of the multiply-accumulate into ``u_interp.s17_product_pair``.
The next group starts at ``u_tensor.s6_leaving_gradient``, whose bits fan out
to about 40 loads. Neither is an RTL fault. A trial ``repair_timing -setup`` on
the placed database closed both in seconds, but is not part of this run.

.. image:: p1_placed.png
   :width: 600

Choice of TAPS
==============

The statement of work (Sizing) sets ``TAPS`` within 12 to 16 to come nearest
50,000 placed cells, with the tree and hold cells still to come.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells
   * - First placement at 16 taps
     - 50,263
   * - Clock tree: about one buffer per 20 of 10,532 sinks, plus trunk
     - about 600
   * - Hold on shift paths and SRAM inputs (design review R11; with the
       SRAM clocks ahead of their registers, mostly shift paths)
     - about 3,200
   * - Estimate after the tree at 16 taps
     - about 54,000
   * - Cells per tap, both pixels (window 668 and interpolator 776,
       from unit synthesis at 16 and 12 taps, plus 5% placement growth)
     - about 1,500

At 14 taps the estimate is about 51,000, at 13 about 49,500 and at 12 about
48,000. ``TAPS`` is therefore set to 13, the nearest to 50,000. The cases were
generated again for 13 taps and every bench run passes.
