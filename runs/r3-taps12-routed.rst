===========================================
R3: 12 taps, scan_out gated, routed to GDS
===========================================

Run R2 gave 53,816 placed cells at 13 taps, 7.6% over the planned 50,000,
because the tree and hold cells came to 6,540 instead of the 3,800 estimated
in P1 (record p1-first-placement.rst). With the measured counts, 12 taps come
nearer to 50,000, so ``TAPS`` was set to 12 and the cases were generated
again. In the same run each ``scan_out`` became the last flop of its chain
gated by ``scan_en``, with a buffer at the port: at 12 taps one chain held no
register that reset clears, so R2's way of ending the chains stopped the flow
(``chain 6 holds no register that reset clears``). The gate also gave a path
from ``scan_en`` to ``scan_out`` in the layout's constraints, where
``scan_en`` is free; the first try missed setup by 214 ps on it, and a false
path in ``constraints/rmsc_flow.sdc`` (shift mode times it at 5 ns) closed it.
The run is ``make layout`` on eight threads, about 7 minutes from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - R2 (13 taps)
     - R3 (12 taps)
   * - Synthesized cells, registers
     - 44,086, 9,667
     - 42,530, 9,365
   * - Die (54% at the floorplan)
     - 273.24 x 136.62 um
     - 272.16 x 136.08 um
   * - Placed WNS at SS after repair
     - +52.5 ps
     - +2.7 ps
   * - Placed cells after routing (no fill, tap, decap)
     - 53,816
     - 51,324
   * - Hold buffers, clock buffers
     - 5,973, 567
     - 5,077, 771
   * - Global route
     - no overflow
     - no overflow, 158 gcell edges over the reserve
   * - M6 over the SRAM row (design review R9)
     - 16% to 35%, ``u_cs`` 55%
     - 14% to 30%, ``u_cs`` 54%
   * - Router markers
     - 0
     - 0
   * - Final report, SS: setup, hold
     - +14.5 ps, +15.5 ps
     - +26.6 ps, +10.7 ps
   * - Final report, FF: setup, hold
     - +170.4 ps, +5.3 ps
     - +201.4 ps, +0.1 ps
   * - Insertion delay at SS (mean), skew
     - 273 ps, 39.6 ps
     - 290 ps, 31.5 ps
   * - SRAM clocks ahead of the register mean, SS
     - 42 to 78 ps
     - 57 to 71 ps

Fast-corner hold has 0.1 ps left in the flow's report; sign-off's own
extraction gives the figure that counts (see the sign-off record).

.. image:: r3_routed.png
   :width: 600
