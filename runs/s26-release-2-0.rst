==============================================
S26 and S27: sign-off and release of 2.0
==============================================

Run S26 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
of commit 381398f, with ``build/`` empty. It built the layout of the flow
variant ``compact`` (the floorplan of F2, the clock gate groups of K8 and the
setup aim of C5) and signed it off at both grades side by side. Both
configurations ended in SIGNOFF PASS, with modes ``func``, ``shift`` and
``capture`` and every check run that applies::

   SIGNOFF PASS rmsc_compact_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rmsc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` does not apply under ``--record``, which wrote the rows of both
configurations into ``runs/signoff.csv``. The release commit adds them. The
routed DEF is the same, byte for byte, as that of ``make layout`` in the
checkout on the same commit (SHA-256 86a3408d...).

Excerpts from the reports at 800 ps::

   slack  setup/func/SS   0.030966 ns (at least 0), u_window.s8_low_product[140]$_DFF_P_/QN to u_window.s9_mean[69]$_DFF_P_/D
   slack  hold/func/FF    0.006071 ns (at least 0), u_window.s9_tap_pixel[153]$_DFF_P_/QN to u_window.taps[153]$_DFF_P_/D
   ir     drop/VDD        1.281 % (at most 2), 8.97 mV at u_flags.u_pdaf.u_ram (9.44, 36.192)
   ir     drop/VSS        1.003 % (at most 2), 7.02 mV at u_flags.u_pdaf.u_ram (9.44, 35.808)
   clocks slew/func/TT    32.853 ps (at most 60), u_window.s7_tap_flag[1]$_DFF_P_/CLK; 0 of 11802 pins over
   electrical slew/func/SS 0 pins over; worst scan_out_gate_4/A 0.2354 ns (at most 0.32)
   goals  die_area_um2    30851 (at most 31000)

The steps after sign-off::

   PASS: largest slack difference 0.06 ps over 100 ends, bound 1.0 ps      (hold-terms, mode func)
   FAIL: largest slack difference 2.48 ps over 100 ends, bound 1.0 ps      (hold-terms-fails, on the router's own extraction)
   FAIL  55662 placed cells, +11.3% from the planned 50000 (within 10%)
   OWN CHECKS FAIL: own-outline
   compare: 48 view slacks against sign-off, at most 1 ps above it
   HANDOFF COMPARE PASS
   FAIL  1250 shift FF hold: the netlist view reads 18.98 ps, 2.30 ps above sign-off's 16.68 ps   (handoff-compare-fails)

Every own check passed but the outline check's cell count (README, Open
items). The scan chains hold all 11,802 flops in eight chains of 1,475 and
1,476, the spares are 500 cells and 100 ties with every logic cell within
23.7 um of a complete cluster, the SLVT share is 12.9%, all 5,454 sliced
registers lie on their sites, and the footprint is that of
``runs/footprint-2.0.txt``. Because ``own-outline`` failed, ``make signoff``
ended with a failing status after every step had run. Commit 381398f did not
yet run the RTL freeze in ``make signoff``; run S27 does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - 1.25 GHz
     - 1.1 GHz
   * - Setup at SS, hold at FF (every mode)
     - +31.0, +6.1 ps
     - +140.0, +6.1 ps
   * - Static IR drop, VDD and VSS
     - 1.28%, 1.00%
     - 1.13%, 0.88%
   * - Power at TT on the workload, leakage
     - 83.6 mW, 1.42 mW
     - 73.7 mW, 1.42 mW
   * - Clock insertion, skew, port skew, clock slew
     - 233.5, 23.2, 13.4, 32.9 ps
     - the same
   * - Placed cells, cell area, utilization
     - 55,662, 8,666.5 um2, 73.5%
     - the same
   * - Wire, DRC, router markers
     - 568,708 um, 0, 0
     - the same

Run S27
=======

Run S27 was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean
clone of the release commit 5ccdefa, which adds S26's rows to
``runs/signoff.csv`` and runs the RTL freeze and its proof in ``make
signoff``. It built the same layout (the same DEF, SHA-256 86a3408d...) and
signed it off with the release bars::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmsc_compact_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals S26's. The steps after sign-off gave what S26 gave, with
the RTL freeze added. The proof against 1.5's patched RTL ended with exit
0 and its failing demonstration with exit 1, each as expected::

   PASS: largest slack difference 0.06 ps over 100 ends, bound 1.0 ps      (hold-terms)
   OWN CHECKS FAIL: own-outline                                            (55,662 placed cells)
   rtl-freeze PASS: rtl/ and the reference model equal commit 90ee5b4 with its eco/defect_column.patch eco/defect_column_model.patch
   HANDOFF COMPARE PASS

``make signoff`` ended with status 2, from ``own-outline`` alone, after every
step had run. Not run in S26 or S27: the ECO rehearsal (run E9 on the same
layout) and ``make hold-report``, whose figures (340 hold buffers, 9 on scan
links) come from ``make layout`` on commit 381398f in the checkout, whose DEF
is the same.

The routed picture of run S26 (``s26_routed.png``):

.. image:: s26_routed.png
