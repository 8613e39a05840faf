=============================
R1: a buffer on each scan_out
=============================

P5's sign-off run failed electrical, because ``scan_out[0]``, ``[1]``, ``[5]`` and ``[6]`` met
logic with no buffer between: the last flop of those chains also feeds functional logic.
``scripts/scan_stitch.tcl`` now drives each ``scan_out`` through a ``BUFx2`` of its own,
placed at the pin and kept from repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P5
     - R1
   * - Routed setup at SS (flow's final report)
     - +19.7 ps
     - +23.6 ps
   * - Routed hold at FF (flow's final report)
     - +4.7 ps
     - 0.0 ps
   * - Sign-off slack, electrical, clocks
     - pass, fail, pass
     - pass, pass, pass
   * - Sign-off setup and hold slack
     - 24.2 ps, 5.3 ps
     - 33.8 ps, 4.6 ps
   * - Placed cells, routed
     - 53,267
     - 53,751

The four-state check of the routed netlist (``make own-reset-x``) then failed: after reset
every ``scan_out`` stayed unknown in functional mode, since each chain ended on a datapath flop
that reset does not clear. R2 ends each chain on a register that reset clears.
