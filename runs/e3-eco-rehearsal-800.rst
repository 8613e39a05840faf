=====================================================
E3: the ECO rehearsal on the layout of release 1.3
=====================================================

Run E3 repeats the rehearsal change of E1 and E2 (``eco/late_fix.patch``: the east packet
flag set after a stripe error) on the layout of run S17, in the same clone (commit a346e3a):
``make eco THREADS=4``, then ``make eco-signoff`` with ``signoff/rmsc_1250mhz-eco.toml``,
which times the change at 800 ps under the limits of the 1.25 GHz grade, then
``make eco-own-checks``, ``make eco-slack-change`` and ``make eco-trace``.

The change
----------

Synthesis of the patched RTL gave one register more (11,742). The remap put the changed
cones on 12 gates and the new register on a spare flop, 13 spares from seven clusters
(``spare_5``, ``_8``, ``_35``, ``_36``, ``_37``, ``_38``, ``_42``), and the random check
of the patched netlist against the new one passed at 13,421 ends over 4,096 states. The
patch spans 236 x 52 um: the error is decoded beside the ingress in the west and read by the
east port register. The router removed and rerouted the wires of 24 nets with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Changed end
     - Release (S17)
     - After the change
   * - ``u_ingress.stripe_failed`` (the spare flop), ``D``
     - tied low, no path
     - setup +216.1 ps, hold +63.8 ps
   * - ``u_egress.e_stream[22]``, ``D``
     - constant 0, no path
     - setup +312.3 ps, hold +62.1 ps
   * - Worst setup at SS, hold at FF (flow's final report)
     - +33.3, +6.2 ps
     - +33.2, +6.2 ps

Sign-off
--------

The first ``make eco-signoff`` passed 24 checks and stopped at ``record``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rmsc_1250mhz-eco: run once with --record, and commit it

As for E2, a rehearsal is not a released ECO, so the run was repeated with
``ECO_SIGNOFF_ARGS=--record`` and its rows were not committed: SIGNOFF PARTIAL, 24 passed, exit 0, with ``record`` writing its rows. It left out
``bench``, ``gatesim``, ``coverage``, ``mutants`` and ``goals`` by name, which judge the
released function (doc/eco.rst). ``frozen`` kept ports, pins, pin order, outline,
placement, base layers and the clock tree (8 of 8 items, no change): cells added and
removed 1 and 1 (the renamed spare flop), resized 0, moved 0, nets rerouted 39.

Slack before and after, every end at sign-off
---------------------------------------------

``make eco-slack-change`` compared every end of mode func between S17's sign-off and E3's::

   setup: worst before +37.79 ps at u_window.s9_mean[69]$_DFF_P_/D
   setup: worst after  +37.74 ps at u_window.s9_mean[69]$_DFF_P_/D
   setup: ends that lost most
      -83.55 ps   +395.66 ->  +312.11  u_config.target[1]$_SDFFE_PP0P_/D  from u_ingress.s1_valid$_SDFF_PP0_/QN
      -83.50 ps   +392.03 ->  +308.53  u_config.header$_SDFFE_PP0P_/D  from u_ingress.s1_valid$_SDFF_PP0_/QN
      -31.66 ps   +219.05 ->  +187.39  u_flags.u_pdaf.u_ram/we_in  from u_ingress.s1_beat[22]$_DFF_P_/QN
   hold: worst before +6.18 ps at u_window.s8_tap_pixel[11]$_DFF_P_/D
   hold: worst after  +6.18 ps at u_window.s8_tap_pixel[11]$_DFF_P_/D
   hold: ends that lost most
      -0.98 ps    +18.61 ->   +17.63  u_reset.rst_n_q$_DFF_P_/D  from rst_n
      -0.88 ps    +30.91 ->   +30.03  u_ingress.s1_beat[22]$_DFF_P_/D  from w_stream[22]
      -0.88 ps    +21.50 ->   +20.62  u_ingress.s1_valid$_SDFF_PP0_/D  from w_stream[23]

The worst slacks of the block did not move. The setup losses lie on the nets that the patch
taps: the error decode hangs x1 spare gates and their wire on ``u_ingress.s1_valid`` and
``s1_beat[22]``, whose other paths lost up to 84 ps and kept over 187 ps.

The worst hold change was traced. Every input port's hold at FF fell by 0.84 to 0.98 ps,
and nothing else moved by as much. Sign-off counts port budgets from the register nearest
the mean register clock arrival (``at_mean_arrival``). The mean moved by 0.002 ps, since the
change reroutes wires near the tree's leaves, and that was enough to pick another register::

   release: reference  clk  u_interp.s20_half_sum[1][1][7]$_DFF_P_/CLK  0.186508
   change:  reference  clk  u_interp.s16_taps[273]$_DFF_P_/CLK           0.186506

The two registers' early clocks at FF differ by about 0.9 ps, so every input's hold moved by
that. The path itself moved by 0.15 ps: ``make eco-trace`` on ``u_reset.rst_n_q/D`` in the
flow's session, which keeps the reference register that it chose after the tree, read +7.75
ps on the release and +7.60 ps after the change. E2's unexplained 0.2 ps, on an SRAM enable,
was not traced again.

Own checks on the changed layout
--------------------------------

``make eco-own-checks`` ran the project's own checks on the changed layout, where the spares
that the change connects count as logic. Five passed: reset X (RTL and netlist), SLVT share,
bit slices (all 5,454 on their sites), outline and placed cells, and the footprint of 1.0.
Three failed, each on what a metal-only change leaves by design, and they stay as listed
misses of the changed layout:

- Scan shift and the chain check: the chains hold 11,741 of the netlist's 11,742 flops. The
  new register stands on a spare flop, which is on no chain (specification, Spare cells), so
  a register that an ECO adds is not scan-tested (doc/eco.rst, Limits).
- The spare check: the change took 13 spares from seven clusters, and with those clusters
  incomplete the farthest logic cell lies 60.7 um from a complete cluster, at (91.3, 120.3)
  um, against the 30 um that the release holds. The 547 free spares (49 complete clusters),
  their ties and clocks
  pass the other items.
