=======================================
P5: column-sum SRAM in the SRAM row
=======================================

The first global route of P4 stopped before routing: the router found no access point on any
of the 265 signal pins of ``u_cs`` (``DRT-0073``). The plan had turned ``u_cs`` by 90 degrees
along the north edge. Its pins are 24 nm squares on M4, and turned they lie across the M4
tracks. A pin-access run on that database failed the same way for R90, R270 and MXR90, and for
R90 shifted by 12 to 48 nm against the M5 tracks, while the upright line buffers of the same
master were reached.

``scripts/macros.tcl`` now places ``u_cs`` upright (MY) at the east end of the SRAM row,
2.16 um east of ``u_lb5`` (the two row halos, with no row between), with its pins east toward
the tensor. The bands start at its east edge, so the slice script sizes them to 14 rows on a
span of 51 um (x = 186.7 to 237.8 um, y = 22.95 to 113.67 um). The floorplan check holds
``u_cs`` to the row and to a vertical pin edge, as it does the kernel tables.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P4, ``u_cs`` north
     - P5, ``u_cs`` in the row
   * - Placed cells
     - 46,808
     - 48,371
   * - Worst setup slack at SS, placed
     - +53.8 ps
     - +44.2 ps
   * - SLVT cells
     - 14.2%
     - 17.1%
   * - Global route
     - stopped, DRT-0073
     - no overflow
   * - Routed setup / hold (flow's final report)
     - none
     - +19.7 ps at SS / +4.7 ps at FF
   * - Router markers
     - none
     - 0

This run went on to the GDS. Its sign-off run (slack, electrical, clocks) passed slack and
clocks and failed electrical: ``scan_out[0]``, ``[1]``, ``[5]`` and ``[6]`` met logic with no
buffer between, because the last flop of those chains also feeds functional logic. R1 gives
every ``scan_out`` a buffer of its own.
