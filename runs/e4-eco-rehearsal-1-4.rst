=====================================================
E4: the ECO rehearsal on the layout of release 1.4
=====================================================

Run E4 repeats the rehearsal change of E1 to E3 (``eco/late_fix.patch``: the east packet flag
set after a stripe error, which takes a spare flop) on the layout of run S20, in a clone of
commit dffea5d with S20's build copied in: ``make eco THREADS=4``, ``make eco-own-checks``,
then ``make eco-signoff`` with ``signoff/rmsc_1250mhz-eco.toml`` at 800 ps. It is the first
rehearsal with the spare flops on the scan chains, and with the mapper that keeps a spare
flop's chain link and the spare reach.

The change
----------

The changed cones came to 10 gates and one new register. The mapper found 24 clusters that
can give cells and 34 that give none, since each is the only cover of some logic cell, and
took 11 spares from 4 clusters::

   map_spares: 11 cells from 4 clusters (2, 8, 48, 57), 205.3 um from where the cells want to be in all
   map_spares: every logic cell within 29.4 um of a complete cluster after the change (at (140.5, 103.3) um, at most 30 um)
   map_spares: the patched netlist equals the new one at all 13421 end points over 4096 random states
   eco: spare_8_SDFHx1 is now u_ingress.stripe_failed$_SDFFE_PP0P_

The new register kept ``SI``, ``SE`` and its ``QN`` net, the link to the next flop of its
chain, and its loads joined that net. The router rerouted the wires of 20 nets with no
marker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Changed end (flow's report at SS and FF)
     - Release (S20)
     - After the change
   * - ``u_ingress.stripe_failed`` (the spare flop), ``D``
     - tied low, no path
     - setup +280.5 ps, hold +29.6 ps
   * - ``u_egress.e_stream[22]``, ``D``
     - constant 0, no path
     - setup +233.8 ps, hold +81.2 ps

Own checks on the changed layout
--------------------------------

``make eco-own-checks``: OWN CHECKS PASS, 8 of 8, against 5 of 8 in run E3::

   rmsc_scan_tb: 11799 flops, 8 chains ... SCAN SHIFT PASS
   PASS  chains hold all 11799 scan flops once (11799 found)
   PASS  chains hold the 57 spare flops (57 found)
   PASS  57 spare flops on the scan chains (SE from scan_en, SI and QN linked)
   PASS  every logic cell within 30 um of a complete cluster (farthest 29.4 um, at (140.5, 103.3) um)

Sign-off
--------

As for E2 and E3, a rehearsal is not a released ECO, so ``make eco-signoff`` ran with
``ECO_SIGNOFF_ARGS=--record`` and its rows were not committed::

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL rmsc_1250mhz-eco (not signed off): 24 passed; not applicable: antenna, rebuilt,
   levels, faults, record; not run: bench, coverage, mutants, gatesim, goals

Every check that ran passed, modes ``func``, ``shift`` and ``capture`` included. ``bench``,
``gatesim``, ``coverage``, ``mutants`` and ``goals`` were left out by name, since they judge
the released function (doc/eco.rst). ``frozen`` found no change of ports, pins, pin order,
outline, placement, base layers or clock tree. Setup at SS +43.2 ps and hold at FF +6.0 ps
are those of the release (run S20), and so are the clock figures (insertion 238.9 ps,
``clock_skew_ns`` 22.7 ps against 22.6 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E3 (1.3)
     - E4 (1.4)
   * - Spares taken, clusters
     - 13 from 7
     - 11 from 4
   * - Farthest logic cell from a complete cluster after the change
     - 60.7 um
     - 29.4 um
   * - Own checks on the changed layout
     - 5 of 8 (scan shift, chains and spares failed)
     - 8 of 8
   * - Nets rerouted, router markers
     - 39, 0
     - 20, 0
   * - Sign-off
     - PARTIAL, 24 passed
     - PARTIAL, 24 passed

Not run this time: ``make eco-slack-change`` and ``make eco-trace`` (run E3 shows their use).
