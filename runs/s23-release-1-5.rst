===============================================================
S23 and S24: release 1.5, the DEFECT register in metal on 1.4
===============================================================

S23
---

Run S23 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
ff862d8: the base layout of release 1.4, its check against run S20's DEF, the change
(``make eco-final eco-picture``), both ECO configurations signed off side by side with the
hand-off views of the changed layout built meanwhile, then the own checks on the changed
layout, the change's targets and the views' comparison with sign-off. It took 52 minutes.
Commit 90ee5b4 adds its record to ``runs/signoff.csv``.

.. code-block:: text

   base-identity: .../base/6_final.def against runs/s20_def.sha256 (run S20)
   6_final.def: OK
   map_spares: 86 spares from 20 clusters (1, 2, 3, 4, 5, 6, 7, 8, 17, 18, 35, 36, 42, 48, 52, 53, 54, 55, 56, 57)
   map_spares: 11 of the 15 patched end points equal the new netlist in every state of their cones
   router_markers 0
   SIGNOFF PASS rmsc_1250mhz-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=83.049 period_ns=0.8 setup_slack_ns=0.043238 hold_slack_ns=0.00597
   SIGNOFF PASS rmsc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=73.201 period_ns=0.909 setup_slack_ns=0.152238 hold_slack_ns=0.00597
   OWN CHECKS PASS
   changed-paths: PASS every path through the new logic meets its bars
   HANDOFF PASS
   HANDOFF COMPARE PASS
   make signoff exit 0

The base DEF is byte for byte run S20's, so S21's sign-off of the base layout stands. The
mapping, the 146 rerouted nets and the changed DEF are those of run E8
(runs/e5-defect-column-eco.rst). Each configuration ran every check: the bench's twelve runs
on the ECO design (the eleven cases of 1.4 that never write index 4 and ``defects``), the
gate-level bench on both netlists from four starts, coverage, mutants, ``equiv`` against the
resynthesized netlist, ``rtl`` against the patched RTL, ``frozen`` against the base DEF,
DRC, LVS, IR drop, the goals of the change and the three modes ``func``, ``shift`` and
``capture`` at SS, TT and FF.

The change's targets, from ``make eco-changed-paths`` on both sign-off runs (the worst of the
15 register inputs behind the new logic):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Bar
     - 1.25 GHz (800 ps)
     - 1.1 GHz (909 ps)
   * - Spare flops, spare gates taken
     - 11, 80
     - 11, 75
     - same layout
   * - Setup at SS through the new logic, mode ``func``
     - +10 ps
     - +87.6 ps (``defect_column[2]``, from the reset register)
     - +196.6 ps
   * - Hold at FF through the new logic, every mode
     - +5 ps
     - +41.8 ps (``defect_column[1]``, from the input register)
     - +41.8 ps
   * - Setup at SS into the four flag registers
     - +10 ps
     - +160.5 ps
     - not read

The own checks on the changed layout: scan shift through all 11,799 flops in eight chains
of 1,474 and 1,475, the eleven new registers on the spare flops that they took; SLVT 8,115
of 54,565 cells (14.9%); all 5,454 bit-sliced registers on their sites; the footprint of
1.0; control outputs known after reset; 86 spares taken, 38 of 58 clusters complete, the
reach of the complete clusters left 88.6 um with 10,472 logic cells beyond 30 um, the
capacity left for a later change.

The hand-off views of the changed layout passed their read-back (19 views, 22 minutes), and
the comparison held 48 view slacks against both sign-off runs: the netlist with SPEF within
0.01 ps, the padded models 0.17 to 2.31 ps below. The worst port setup slack at SS at
800 ps moved from +96.87 ps (S21) to +91.93 ps, and the ``rst_n`` setup arc of the timing
model from -31.1 to -26.2 ps; the path was not traced. Every port hold slack is within
0.7 ps of S21's.

.. image:: s23_eco.png
   :alt: The changed layout of S23: 146 rerouted nets and 86 spare cells over the dimmed layout of 1.4

*The changed layout of S23 (``make eco-picture``): the 146 rerouted nets in red and the 86
spare cells in use in blue over the dimmed layout of release 1.4.*

S24
---

Run S24 is ``signoff run`` of both ECO configurations with ``--release`` on S23's changed
layout, in the same clone once it was at commit 90ee5b4, which adds only S23's record. It took
39 minutes, both side by side at 7 threads::

   SIGNOFF PASS rmsc_1250mhz-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal S23's. Sign-off counts 148 nets whose wires changed (``nets_rerouted``),
against the 146 that the change's route step lists; ``cells_added`` and ``cells_removed`` are
11 each (the renamed spare flops) and ``cells_moved`` and ``cells_resized`` 0. Setup at SS is
+43.2 ps at 800 ps and +152.2 ps at 909 ps, hold at FF +6.0 ps in modes ``func``, ``shift``
and ``capture``, capture setup at SS +840.3 ps, IR drop 1.44% (VDD) and 1.17% (VSS) at
800 ps, leakage at TT 1.43 mW, power 83.0 and 73.2 mW. Coverage is 741 of 741 lines and 199
of 199 branches; mutants 29 of 30 and 18 of 20 caught. One mutant lies in the new logic, bit 8
of ``u_config.defect_column`` stuck at 0 in its reset mux, and case ``defects`` catches it;
the match and the flag OR drew none.

Not run
-------

``make signoff-base`` (the base configurations of 1.4) was not run at 1.5's commit, since the
base DEF is byte-identical to S20's, which S20 and S21 signed off. The flow's hold comparison
(``make hold-terms``) is a base-layout check and was not run on the changed layout.
