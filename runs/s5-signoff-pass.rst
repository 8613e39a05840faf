======================================================
S5: routed repair, clean-checkout sign-off and record
======================================================

Run S4 left one hold miss at the fast corner (-1.0 ps, ``w_stream[19]`` to
its input register). Commits b98f7fb and b9931f5 add a repair after
detailed routing (``tools/eco_routed.tcl``, a hook of the route stage): it
saves the database as detailed routing left it (``5_2_route_drt.odb``),
extracts, repairs hold, routes the changed nets and extracts again. Aimed at
4 ps, the repair also padded every end that met hold narrowly and added
1,319 cells; with ``-hold_missed_only`` and a margin of 2 ps
(``flow/config.mk``) it adds one buffer.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` then ran in a clean
checkout of commit 4d6ce7e, with an empty ``HOME``: synthesis to GDS, the
whole ``signoff run signoff/rmsc.toml -j 10 --record`` and ``make
own-checks``. Every check passed; the verdict was SIGNOFF FAIL only for the
``record`` row left in signoff/pending, under which nothing failed any more.
That run wrote ``runs/signoff.csv``. With the row removed and the file in
place, ``signoff run signoff/rmsc.toml -j 10`` ran whole again on the same
layout (built from the same inputs in the main work tree), and its verdict
is below.

Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2671 % (at most 2), 8.87 mV at u_flags.u_pdaf.u_ram (9.44, 38.88)
            drop/VSS: 1.2114 % (at most 2), 8.48 mV at rebuffer8004 (186.921, 43.74)
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (report.json)
     - Value
   * - Setup slack, worst over modes and corners (SS)
     - +18.9 ps
   * - Hold slack, worst (FF)
     - +2.9 ps
   * - Clock latency at SS, skew, port skew, clock slew (TT)
     - 304 ps, 58.8 ps, 11.7 ps, 28.0 ps
   * - Placed cells, cell area, macro area, utilization
     - 50,777, 7,550.3 um2, 13,304.7 um2, 58.1%
   * - Power at TT on the workload (SRAMs at the stated figures)
     - 70.5 mW, of which 47.7 mW macros (estimate)
   * - Static IR drop
     - 1.27% VDD, 1.21% VSS
   * - Signal wire length, vias
     - 510,990 um, 536,975
   * - Coverage; mutants
     - 100% lines, 100% branches; 29 of 30, 18 of 20 control

The project's own checks on the clean checkout's final database::

    PASS  SLVT 4806 of 50777 standard cells, 9.5% (at most 28%)
    PASS  4704 of 4704 registers within 1 um of their sites (worst 0.000 um, u_window.taps[9]$_DFF_P_)
    PASS  outline 272.16 x 136.08 um, aspect 2.000 (target 2.0)
    PASS  utilization at the floorplan 54.0% of the core (synthesized cells 6204 um2, macros 13305 um2; target 54.0%)
    PASS  50777 placed cells, +1.6% from the planned 50000 (within 10%)
    OWN CHECKS PASS

The project's clock report (``scripts/report_clock.tcl``) on the same
database: 9,365 registers, insertion 302.7 to 364.7 ps at SS (mean 325.7
ps) and 176.1 to 214.1 ps at FF; every SRAM clock 21 to 78 ps ahead of the
register mean at SS. The flow's counts: 50,777 placed cells, 4,701 hold
buffers, 537 clock buffers, 68 clock gates.

.. image:: s5_routed.png
   :width: 600
