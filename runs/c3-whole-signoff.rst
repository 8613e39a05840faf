==========================================
C3: repair aimed past zero, whole sign-off
==========================================

This run is the layout of commit 4a3413a: the scan order and tree of run C1,
the ``scan_in`` buffers and input hold of run C2, and repair aimed at 30 ps of
setup after the tree and at global route and at 25 ps after detailed
routing. ``make signoff THREADS=8`` ran in the work tree: ``make layout``
(about 5 minutes), the whole ``signoff run signoff/rmsc.toml -j 10`` (about
22 minutes), ``make own-checks`` and ``make handoff``, 24.5 minutes in all.

Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 18 items passed
            fail cell_area_um2: 7162.8, recorded as 7550.3 (within 151)
            fail wire_length_um: 4.8825e+05, recorded as 5.1099e+05 (within 1.02e+04)
    SIGNOFF FAIL rmsc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, whose runs/signoff.csv came from S5: the
closure work took 388 um2 of cells and 23 mm of wire out of the layout, more
than the 2% that the check allows. The five checks with nothing to judge have
these reasons: no ECO stands on a frozen database, the kit's LEF gives no
antenna rules, no hand-off view is committed for rebuilding, no macro is a
hardened block of the project, and the configuration plants no fault. The
outline goal of the locked limits (37,035 to 37,036 um2) holds at
37,035.5 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (report.json, own checks, clock report)
     - S5
     - C3
   * - Setup slack, worst over modes (SS)
     - +18.9 ps
     - +29.8 ps
   * - Hold slack, worst, both modes (FF)
     - +2.9 ps
     - +5.0 ps
   * - Hold slack at SS
     - not recorded
     - +18.8 ps
   * - Clock latency at SS, skew, port skew, clock slew
     - 304 ps, 58.8 ps, 11.7 ps, 28.0 ps
     - 253 ps, 24.3 ps, 9.6 ps, 31.7 ps
   * - Placed cells, cell area, utilization
     - 50,777, 7,550.3 um2, 58.1%
     - 46,601, 7,162.8 um2, 57.0%
   * - Hold buffers, on scan links, clock buffers
     - 4,701, 2,791, 537
     - 359, 16, 469
   * - Power at TT on the workload
     - 70.5 mW, 47.7 mW macros (estimate)
     - 69.4 mW, 47.7 mW macros (estimate)
   * - Static IR drop
     - 1.27% VDD, 1.21% VSS
     - 1.27% VDD, 1.04% VSS
   * - Signal wire length, vias
     - 510,990 um, 536,975
     - 488,249 um, 499,113
   * - SLVT share (own check)
     - 9.5%
     - 10.9%

The worst hold at FF, +5.000 ps in both modes, is an input of ``u_kt0``
(``wd_in[201]``) from ``u_config.g_chunk[12].chunk_data[9]``; the worst at SS
is a scan link into ``u_window.s8_mean[72]`` (+18.8 ps). The hold-buffer
classes of this layout (``make hold-report``): 207 register to register, 40
SRAM input, 83 on ``w_stream``, 13 on ``scan_in`` and 16 on scan links.

The own checks passed on the final database (scan shift through the eight
chains, the floorplan and scan check with each chain in its column, reset to
known outputs on the RTL and the netlist, SLVT share, bit slices, outline and
cell count), and ``make handoff`` wrote and read back 15 views::

    PASS  chains in their own columns, west to east (largest overlap 0.16 um, at most 1.0 um)
    PASS  SLVT 5102 of 46601 standard cells, 10.9% (at most 28%)
    PASS  46601 placed cells, -6.8% from the planned 50000 (within 10%)
    OWN CHECKS PASS
    handoff: 15 views in build/rmsc/handoff, 126 s
    HANDOFF PASS

The record is renewed by ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout (run S6).

.. image:: c3_routed.png
   :width: 600
