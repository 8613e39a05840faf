==========================================
S10 to S12: release 1.1 of ``rmsc``
==========================================

Run S10 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 904be65 with
an empty ``HOME``: synthesis to GDS at ``TAPS`` 14, the whole ``signoff run
signoff/rmsc.toml -j 10``, ``make own-checks`` and ``make handoff``, in 31 minutes. It
ended in SIGNOFF PASS with 28 checks passed, ``record`` writing ``runs/signoff.csv``
instead of comparing, and the record was committed as 3b16783, the release commit.

Excerpt of the S10 report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and the hand-off views on the same database::

    PASS  chains in their own columns, west to east (largest overlap 0.00 um, at most 1.0 um)
    PASS  SLVT 6793 of 50539 standard cells, 13.4% (at most 28%)
    PASS  5174 of 5174 registers within 1 um of their sites (worst 0.000 um, u_window.taps[9]$_DFF_P_)
    PASS  pin: all 69 as in runs/footprint-1.0.txt
    PASS  macro: all 10 as in runs/footprint-1.0.txt
    OWN CHECKS PASS
    HANDOFF PASS

Run S11 was ``make signoff`` in a clean clone of the release commit 3b16783, in 30
minutes. Its final DEF is byte for byte that of S10, and with the renewed record it ended
in::

    PASS  record       18 of 18 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    HANDOFF PASS

Its figures equal those of S10 below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (report.json)
     - S7 (1.0)
     - S10 (1.1)
   * - Setup slack, worst over modes (SS)
     - +29.8 ps
     - +40.4 ps
   * - Hold slack, worst, both modes (FF)
     - +5.0 ps
     - +7.7 ps
   * - Clock latency at SS, skew, port skew, clock slew
     - 253 ps, 24.3 ps, 9.6 ps, 31.7 ps
     - 253 ps, 24.7 ps, 12.9 ps, 27.4 ps
   * - Placed cells, cell area, utilization
     - 46,620, 7,163.9 um2, 57.0%
     - 50,539, 7,698.1 um2, 58.5%
   * - Die (goal 37,035 to 37,036 um2)
     - 272.160 x 136.080 um
     - 272.160 x 136.080 um
   * - Power at TT on the workload, of it macros (estimate)
     - 69.4 mW, 47.7 mW
     - 70.2 mW, 47.8 mW
   * - Leakage at TT
     - 1.4 mW
     - 1.4 mW
   * - Static IR drop
     - 1.27% VDD, 1.04% VSS
     - 1.27% VDD, 1.03% VSS
   * - Signal wire length, vias
     - 488,256 um, 499,191
     - 513,642 um, 553,125
   * - Coverage; mutants
     - 100%, 100%; 29 of 30, 18 of 20
     - 100%, 100%; 29 of 30, 18 of 20
   * - Hold buffers (``make hold-report``), of them on scan links
     - 378, 17
     - 1,086, 16
   * - Register clock spread at SS (``make clock-report``)
     - 26.2 ps
     - 24.8 ps
   * - SRAM clocks ahead of the register mean at SS
     - 55 to 73 ps
     - 51 to 58 ps

The three mutants of ``rmsc_ingress`` that survived in 1.0 survive again, for the same
reason (README, open weaknesses).

Kernel tables written for release 1.0 were run on the 14-tap RTL by ``make table-compat`` in
CI on a clean clone of 21d4b28, with the same RTL as the release::

    PASS  flat (1 s) rmsc_tb: case flat, 51793 cycles, 18180 pairs expected, period 909 ps
    PASS  workload (1 s) rmsc_tb: case workload, 47677 cycles, 21715 pairs expected, period 909 ps
    TABLE COMPAT PASS: 4 of 4 cases with TAPS 12 tables match on TAPS 14
    == PASS a wrong expected pixel fails the table check (3 s)

.. image:: s10_routed.png
   :width: 600

Release run
-----------

``signoff run signoff/rmsc.toml --release -j 10`` then ran on the layout of S11 in the same
clone (run S12, 22 minutes), with the release bars, under which nothing may be open::

    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json marks the run as a release run, with no check left out. Commit 3b16783 is
therefore release 1.1.
