==========================================
S17 and S18: release 1.3 at two grades
==========================================

Run S17 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
a346e3a, with an empty ``build/``: the layout, ``signoff run`` of both grades on it with
``--record``, the hold comparison, the own checks and the hand-off views. Its record became
``runs/signoff.csv`` of the release commit. Run S18 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean clone of the release commit.

S17
---

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Step
     - Result
   * - ``signoff run signoff/rmsc_1250mhz.toml --record``
     - SIGNOFF PASS, 28 passed; record written
   * - ``signoff run signoff/rmsc.toml --record``
     - SIGNOFF PASS, 28 passed; record written
   * - ``make hold-terms``, ``make hold-terms-fails``
     - PASS, 0.10 ps on the 100 worst ends; the router's own extraction 3.63 ps, as it must fail
   * - ``make own-checks``
     - OWN CHECKS PASS (scan shift, floorplan, reset X, SLVT, slices, outline, footprint, spares)
   * - ``make handoff``
     - HANDOFF PASS, with an SDC of each grade

From the sign-off report of the 1.25 GHz grade::

   figures: bench_latency_cycles=23 bench_sustained_px_per_clk=2 period_ns=0.8
   setup_slack_ns=0.037792 hold_slack_ns=0.006177 pixel_rate_gpx_per_s=2.5
   port_skew/func/SS/clk: 0.012036 ns (at most 0.04), 0 of 57 port registers over
   drop/VDD: 1.4366 % (at most 2), 10.1 mV at u_flags.u_pdaf.u_ram
   drop/VSS: 1.1954 % (at most 2), 8.37 mV

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.25 GHz
     - 1.1 GHz
     - 1.2 (S13), 1.1 GHz
   * - Setup at SS (sign-off)
     - +37.8 ps
     - +146.8 ps
     - +53.8 ps
   * - Hold at FF, func and shift (sign-off)
     - +6.2, +6.2 ps
     - +6.2, +6.2 ps
     - +5.9, +6.3 ps
   * - Port skew (``port_skew_ns``), clock slew
     - 12.0 ps, 33.1 ps
     - 12.0 ps, 33.1 ps
     - 20.9 ps, 31.9 ps
   * - Clock insertion at SS (sign-off's ``clock_latency_ns``)
     - 314.8 ps
     - 314.8 ps
     - 241.9 ps
   * - Power at TT on the workload, leakage (estimate)
     - 82.8 mW, 1.41 mW
     - 73.0 mW, 1.41 mW
     - 70.1 mW, 1.40 mW
   * - IR drop, VDD and VSS
     - 1.44%, 1.20%
     - 1.27%, 1.05%
     - 1.27%, 1.09%
   * - Placed cells with and without spares, utilization
     - 54,097, 53,425, 60.9%
     - same layout
     - 49,850, 49,166, 58.5%
   * - Hold buffers (scan links), clock buffers
     - 176 (12), 591
     - same layout
     - 135 (6), 527
   * - Register clock spread at SS (``make clock-report``)
     - 22.6 ps
     - same layout
     - 31.8 ps
   * - SLVT share
     - 12.9%
     - same layout
     - 11.8%
   * - Spares, farthest logic cell from a complete cluster
     - 560 and 112 ties, 28.2 um
     - same layout
     - 570 and 114 ties, 26.8 um

The layout is that of run G4 but for the spares, which are now laid compactly and fixed
(run S16). The tree builder made a tree of 591 buffers where G4 had 722, with a mean
register insertion at SS 69 ps later in the flow's own report (338.6 against 269.5 ps); the
cause was not traced. The spread fell from 25.7 to 22.6 ps and setup at SS from +42.9 to
+37.8 ps at sign-off.

.. image:: s17_routed.png
   :alt: routed layout of run S17

S18
---

Run S18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of the release
commit 8115cbf, which adds S17's record to ``runs/signoff.csv``. It rebuilt the layout (its
final DEF is byte-identical to S17's) and ran ``signoff run --release`` of both grades on it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Step
     - Result
   * - ``signoff run signoff/rmsc_1250mhz.toml --release``
     - SIGNOFF PASS, 29 passed (``record`` 19 of 19, ``goals`` 6 of 6), release true
   * - ``signoff run signoff/rmsc.toml --release``
     - SIGNOFF PASS, 29 passed, release true
   * - ``make hold-terms``, ``make hold-terms-fails``, ``make own-checks``, ``make handoff``
     - hold comparison PASS (0.10 ps; the router extraction 3.63 ps, as it must fail), OWN CHECKS PASS, HANDOFF PASS; ``make signoff`` exit 0

Setup at SS +37.8 ps at 800 ps and +146.8 ps at 909 ps, hold at FF +6.2 ps, as in S17.
