===============================
P3: bit slices, no setup repair
===============================

This run adds the slice script (``scripts/slices.tcl``) after global placement. It fixes 4,944
registers in 24 bands of 10 rows at mid-height, from the line buffer (x = 167.8 um) to the
kernel tables (x = 237.8 um), and global placement then follows incrementally.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P2, no slices
     - P3, slices
   * - Placed cells
     - 46,195
     - 47,349
   * - Design area, utilization
     - 20,756 um2, 57%
     - 20,837 um2, 57%
   * - Wire length after global placement
     - 335,000 um
     - 435,000 um
   * - Setup at SS, ideal clock
     - WNS -41.9 ps, TNS -248.6 ps
     - WNS -128.7 ps, TNS -973.1 ps

Nine of the ten worst paths run from ``u_tensor.s9_sxx[0]`` into ``u_tensor.s10_t[14:24]``.
The row sums stand bit by bit in the bands, so the carry chain of ``T = Sxx + Syy`` climbs
through all 24 bands (65 um), and its ``FAx1`` cells drive up to 10 fF:

.. code-block:: text

   _078458_/CON (FAx1_ASAP7_75t_SL)   10.3 fF  154.7  69.4   291.9
   _078460_/CON (FAx1_ASAP7_75t_SL)    8.5 fF  208.2 118.3   410.2
   ...
   u_tensor.s10_t[23]$_DFF_P_/D                             971.4   -128.7 (VIOLATED)

Before the clock tree the flow only buffers for slew and capacitance, so these chains stay
unsized. P4 repairs setup before detailed placement.
