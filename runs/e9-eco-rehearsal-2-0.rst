========================================
E9: ECO rehearsal on the layout of 2.0
========================================

Run E9 rehearsed a metal-only change on the release layout of 2.0 with
``eco/late_fix.patch``, the stripe-error flag of doc/eco.rst, as E1 to E4 did on
the layouts of 1.1 to 1.4. It ran in the checkout on commit 7706b58, whose
layout is byte for byte that of run S26, with ``make eco-final eco-picture
THREADS=4``, ``make eco-own-checks`` and ``make eco-signoff``.

Spares taken
============

The change needs nine gates and one register. The mapper placed the patch at a
longest path of 126.9 um, then took the spares from the nearest clusters::

   map_spares: 10 spares from 4 clusters (5, 8, 31, 34), 403.9 um of wire weighted by 1/drive, longest path 133.4 um to D of u_egress.e_stream[22]
   map_spares: spares taken by kind: AOI21x1_ASAP7_75t_L 1, INVx4_ASAP7_75t_L 1, NAND2x1_ASAP7_75t_L 2, NOR2x1_ASAP7_75t_L 3, OAI21x1_ASAP7_75t_L 2, SDFHx1_ASAP7_75t_L 1
   map_spares: 9 new nets, 282.4 um in all
   map_spares: 46 of 50 complete clusters left
   map_spares: reach of the complete clusters left: 40.8 um, to spare_34_OAI21x1 at (68.2, 105.7) um; 783 of 55072 logic cells lie beyond 30 um

Spare flop ``spare_8_SDFHx1`` became ``u_ingress.stripe_failed``. The router
moved 31 pins, touched 25 nets and removed the wires of 16, and detailed
routing ended with no marker (3 violations in the first pass, 0 after). The
flow's timing of the changed layout is that of the release, +29.8 ps of setup
at SS and +6.1 ps of hold at FF.

The patch spans 227.5 x 42.9 um, from the ingress at the west edge to the
egress at the east edge, because the new register sits in the ingress and the
flag it sets leaves on ``e_stream[22]``. The longest new path, 133.4 um, is
less than the 210.6 um that the nearest pools gave before annealing.

Own checks
==========

``make eco-own-checks`` ran every own check on the changed layout. Seven of
eight passed. The outline check failed on the cell count alone, 55,662 placed
cells as on the release layout, since a metal-only change adds no cell::

   FAIL  55662 placed cells, +11.3% from the planned 50000 (within 10%)
   info  reach of the 46 complete clusters left: farthest logic cell 40.8 um, at (68.2, 105.7) um; 783 of 55072 logic cells beyond 30 um, the capacity left for a later change
   SPARES CHECK PASS
   OWN CHECKS FAIL: own-outline

Sign-off
========

A rehearsal is not a released change, so ``make eco-signoff`` ran the
1.25 GHz ECO configuration with ``--record`` (its rows were not committed) and
with ``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``goals`` left out,
since these judge the released function and the rehearsal changes no model,
as in E4. ``record`` does not apply under ``--record``. It ran with
``THREADS=2`` beside run S26.

::

   PASS  frozen       8 of 8 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 1528 s
   PASS  slack        54 of 54 items passed, 2129 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 3392 s
   SIGNOFF PARTIAL rmsc_compact_1250mhz-eco (not signed off): 24 passed; not applicable: antenna,
   rebuilt, levels, faults, record; not run: bench, coverage, mutants, gatesim, goals

Every check that ran passed, modes ``func``, ``shift`` and ``capture``
included. ``frozen`` found no change of ports, pins, pin order, outline,
placement, base layers or clock tree. The change added and removed one cell
each (the renamed spare flop), resized and moved none, and rerouted 27 nets.
Setup at SS +31.0 ps and hold at FF +6.1 ps are those of the release (run
S26), the static drop is 1.28%, and the clock skew 23.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E4 (1.4)
     - E9 (2.0)
   * - Spares taken, clusters
     - 11 from 4
     - 10 from 4
   * - Farthest logic cell from a complete cluster after the change
     - 29.4 um
     - 40.8 um (783 cells beyond 30 um)
   * - Own checks on the changed layout
     - 8 of 8
     - 7 of 8 (cell count, as on the release)
   * - Nets rerouted, router markers
     - 20, 0
     - 27 (sign-off's count), 0
   * - Sign-off
     - PARTIAL, 24 passed
     - PARTIAL, 24 passed

Not run this time: the 1.1 GHz ECO configuration, ``make eco-slack-change``,
``make eco-changed-paths`` and ``make eco-handoff-compare``, and the bench of
the rehearsal's RTL, which on the RTL of 2.0 fails case ``errors`` alone as
the changed function must (doc/eco.rst).

.. image:: e9_eco.png
