===================================
S7 and S8: release 1.0 of ``rmsc``
===================================

``make signoff THREADS=8`` ran in a clean clone of commit da3f116 with an
empty ``HOME`` (run S7): synthesis to GDS, the whole ``signoff run
signoff/rmsc.toml -j 10``, ``make own-checks`` and ``make handoff``, in 30
minutes. Its final DEF is byte for byte that of run S6, which ran on the same
design inputs one commit earlier.

Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and the hand-off views on the same database::

    PASS  chains in their own columns, west to east (largest overlap 0.16 um, at most 1.0 um)
    PASS  SLVT 5102 of 46620 standard cells, 10.9% (at most 28%)
    SCAN SHIFT PASS
    X CHECK PASS
    OWN CHECKS PASS
    handoff: 15 views in build/rmsc/handoff, 135 s
    HANDOFF PASS

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (report.json)
     - S7
   * - Setup slack, worst over modes (SS)
     - +29.8 ps
   * - Hold slack, worst, both modes (FF)
     - +5.0 ps
   * - Clock latency at SS, skew, port skew, clock slew (TT)
     - 253 ps, 24.3 ps, 9.6 ps, 31.7 ps
   * - Placed cells, cell area, macro area, utilization
     - 46,620, 7,163.9 um2, 13,304.7 um2, 57.0%
   * - Die (goal 37,035 to 37,036 um2)
     - 272.160 x 136.080 um, 37,035.5 um2
   * - Power at TT on the workload (SRAMs at the stated figures)
     - 69.4 mW, of which 47.7 mW macros (estimate)
   * - Static IR drop
     - 1.27% VDD, 1.04% VSS
   * - Signal wire length, vias
     - 488,256 um, 499,191
   * - Coverage; mutants
     - 100% lines, 100% branches; 29 of 30, 18 of 20 control
   * - Hold buffers (``make hold-report``): scan links, register to register,
       SRAM inputs, ``w_stream``, ``scan_in``
     - 378: 17, 223, 42, 83, 13

.. image:: s7_routed.png
   :width: 600

Release run
-----------

``signoff run signoff/rmsc.toml --release -j 10`` then ran on the same
layout in the same clone (run S8, 21 minutes), with the release bars, under
which nothing may be open::

    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json marks the run as a release run, with no check left out.
Commit da3f116 is therefore release 1.0. Releases are named by their commits;
the repository carries no tags.
