=============================================
S20 and S21: release 1.4 at both speed grades
=============================================

S20
---

Run S20 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
03f7f03: the layout, then sign-off of both grades side by side on it, each with modes
``func``, ``shift`` and ``capture``, the hold comparison, the own checks and the hand-off
views of that commit. Commit 12bd6de adds its record to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rmsc_1250mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=83.021 period_ns=0.8 setup_slack_ns=0.043238 hold_slack_ns=0.005994
   SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=73.177 period_ns=0.909 setup_slack_ns=0.15224 hold_slack_ns=0.005994
   PASS: largest slack difference 0.07 ps over 100 ends, bound 1.0 ps
   FAIL: largest slack difference 3.15 ps over 100 ends, bound 1.0 ps      (router's extraction, as it must)

Mode capture (``scan_en`` free on the 5 ns test clock) at sign-off, the same at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - SS
     - TT
     - FF
   * - Setup (worst: ``scan_en`` to ``scan_out``)
     - +840.3 ps
     - +872.8 ps
     - +891.1 ps
   * - Hold
     - +13.3 ps
     - +9.4 ps
     - +6.0 ps

Figures against release 1.3
---------------------------

Sign-off figures are sign-off's (``report.json``), the others the flow's own reports and
the own checks on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bar
     - 1.3 (S17)
     - 1.4 (S20)
   * - Setup at SS, 800 ps and 909 ps
     - +10 ps at 800 ps
     - +37.8, +146.8 ps
     - +43.2, +152.2 ps
   * - Hold at FF, ``func``, ``shift``, ``capture``
     - +5 ps
     - +6.2, +6.2 ps, (not a mode)
     - +6.0, +6.0, +6.0 ps
   * - Mean register insertion at SS (``clock_latency_ns``)
     - at most 266 ps
     - 314.8 ps
     - 238.9 ps
   * - Register clock spread at SS (``make clock-report``), sign-off ``clock_skew_ns``
     - at most 26.2 ps
     - 22.6 ps, 23.3 ps
     - 21.9 ps, 22.6 ps
   * - Clock tree power at TT on the workload (``clock_power_mw``)
     - reported
     - 5.46 mW at 800 ps
     - 5.42 mW at 800 ps, 4.77 mW at 909 ps
   * - Clock buffers, of them pads
     - reported
     - 591
     - 584, 32
   * - Hold buffers, of them on scan links
     - at most 500, 16
     - 176, 12
     - 160, 12
   * - Flow's hold against sign-off, 100 worst ends
     - within 1 ps
     - 0.10 ps
     - 0.07 ps
   * - SLVT share, leakage at TT
     - 28%, 1.68 mW
     - 12.9%, 1.41 mW
     - 14.9%, 1.43 mW
   * - Power at TT on the workload (estimate)
     - reported
     - 82.8 mW at 800 ps, 73.0 mW at 909 ps
     - 83.0 mW at 800 ps, 73.2 mW at 909 ps
   * - Static IR drop, VDD and VSS, at 800 ps
     - 2%
     - 1.44%, 1.20%
     - 1.44%, 1.17%
   * - Port skew (``port_skew_ns``), both grades
     - reported
     - 12.0 ps
     - 14.6 ps
   * - Placed cells with and without spares
     - reported
     - 54,097 and 53,425
     - 54,565 and 53,869
   * - Spares, farthest logic cell from a complete cluster
     - 400 to 600, 30 um
     - 560 and 112 ties, 28.2 um
     - 580 and 116 ties, 28.1 um
   * - Scan chains
     - eight, within one flop
     - 1,467 to 1,468, spares on none
     - 1,474 to 1,475, all 58 spare flops on them
   * - Coverage, mutants
     - locked bars
     - 100/100%, 29 of 30 and 18 of 20
     - 100/100%, 29 of 30 and 18 of 20

The SLVT share rose from 12.9% to 14.9%, by 1,137 cells: 542 of them are the clock tree's
SLVT buffers, and the share of the other cells rose from about 13.1% to 14.0%. Leakage rose
by 0.02 mW. The clock tree's own power at 800 ps fell by 0.04 mW with the SLVT buffers.
Of the 160 hold buffers, 12 are on scan links (``make hold-report``).

.. image:: s20_routed.png
   :alt: routed layout of run S20

S21
---

Run S21 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of the
release commit 12bd6de, which adds S20's record. It rebuilt the layout (its final DEF is
byte-identical to S20's) and ran sign-off of both grades with the release bars on it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Step
     - Result
   * - ``signoff run signoff/rmsc_1250mhz.toml --release``
     - SIGNOFF PASS, 29 checks (``record`` 19 of 19), release true
   * - ``signoff run signoff/rmsc.toml --release``
     - SIGNOFF PASS, 29 checks, release true
   * - ``make hold-terms``, ``make hold-terms-fails``
     - 0.07 ps over the 100 worst ends (bound 1.0 ps); 3.15 ps on the router's extraction, as it must fail
   * - ``make own-checks``
     - OWN CHECKS PASS
   * - ``make handoff``, ``make handoff-compare``, ``make handoff-compare-fails``
     - HANDOFF PASS (19 views, 1,206 s); HANDOFF COMPARE PASS, 48 view slacks, the netlist
       within 0.01 ps of sign-off and the padded models 0.17 to 2.29 ps below it; the
       comparison fails on its bad inputs
   * - ``make signoff``
     - exit 0
