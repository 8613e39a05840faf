=============================
P4: setup repair at placement
=============================

This run repairs setup on the placement's wires before detailed placement
(``scripts/repair_placed.tcl`` in ``PRE_DETAIL_PLACE_TCL``); hold waits for the clock tree. To
see what the slices cost, the same repair was also run by hand on the placed database of P2.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - No slices, repaired
     - Slices, no repair (P3)
     - Slices, repaired (P4)
   * - Placed cells
     - 46,195 before repair
     - 47,349
     - 46,808
   * - Worst setup slack at SS
     - +32.2 ps
     - -128.7 ps
     - +53.8 ps
   * - Setup TNS at SS
     - 0
     - -973.1 ps
     - 0
   * - SLVT cells
     - not counted
     - 7.3%
     - 14.2%
   * - Repair time
     - 10 s
     - none
     - 13 s

With the repair the slices cost no timing. The worst ends are now ``u_tensor.s7_newest`` and
``u_interp.s17_product_pair`` (+53.8 to +60 ps), and the row-sum adders have left the list.
The repair resized about 40,000 cells, most of them by Vt, and SLVT stays far under the 28%
limit.
