=============================
P2: first placement, 13 taps
=============================

This run took the RTL of commit 6bdd170 (``TAPS`` = 13) through ``make place`` with the flow
of P1: no bit slices, and no setup repair before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 44,086, of which 9,667 registers
   * - Placed cells
     - 46,195, of which 2,667 SLVT (5.8%)
   * - Design area, utilization
     - 20,756 um2, 57%
   * - Setup at SS, ideal clock
     - WNS -41.9 ps, TNS -248.6 ps
   * - Hold, ideal clock
     - -3.6 ps (``scan_in[6]``)

The worst paths start at ``u_tensor.s6_leaving_gradient[5]``, an ``SDFHx1`` whose QN drives
16.3 fF at 211 ps of slew into about 40 loads, and end at ``u_tensor.s7_leaving[49:53]``
(-41.9 to -14.9 ps). The next group runs from ``u_window.s6_group_count[24]`` into
``u_window.s7_high_product[95:98]`` (-27.4 ps). The run met the -45 ps aim without any setup
repair, and it is the reference for the cost of the bit slices (P3, P4).
