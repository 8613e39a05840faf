=============================================
S2: power grid with straps on every layer
=============================================

Run S1 failed the deck's rules M6.W.2 and V7.M7.EN.1 at every via stack of
the grid from M5 to M8, and the static drop (2.93% on VDD). This run changed
only ``scripts/pdn.tcl``: M5 straps at 5.4 um instead of 10.8 um, new straps
on M6 (0.288 um) and M7 (0.544 um) at 21.6 um, connections only between
neighbouring layers, and the SRAM grids joining the core grid on M6 instead
of M8. It ran ``make layout`` and ``signoff run signoff/rmsc.toml --only
grid,macros,routing,power,ir,drc,lvs`` on the frozen RTL (commit 11dba70 with
that grid) in a separate work tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S1 (old grid)
     - S2 (this grid)
   * - drc
     - FAIL, 81 M6.W.2 and 11 V7.M7.EN.1 markers
     - PASS
   * - ir, VDD
     - 2.93% at (187, 73), slice band
     - 4.29% (30 mV) at ``u_flags.u_pdaf.u_ram`` (9.4, 38.9)
   * - ir, VSS
     - 2.49% at (158, 24)
     - 2.62% at (187, 62), slice band
   * - grid, macros, routing, lvs, power
     - pass
     - pass
   * - Free M6 tracks over an SRAM of the row
     - 1,119
     - 1,275 (the M5-to-M8 stacks no longer cut M6)
   * - Flow's final report: setup SS, hold FF
     - +26.6 ps, +0.1 ps
     - +27.4 ps, +5.8 ps
   * - Placed cells, hold buffers
     - 51,324, 5,077
     - 50,816, 4,556

The grid is now legal, so it is kept. The drop got worse at ``u_pdaf``: that
SRAM is 21.6 um tall, as tall as the M6 strap pitch, so at most one M6 strap
of each net crosses it and its current reaches the grid through few via
stacks. In the slice band the drop is about what it was, which suggests that
the straps below M6 were not the cause there. Both rails stay in
signoff/pending; the next attempts are an SRAM grid with M6 straps of its own
over each SRAM, and feed points checked against the slice band's current.
