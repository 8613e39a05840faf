==========================================
S13 to S15: release 1.2 of ``rmsc``
==========================================

Run S13 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
05f16de with an empty ``HOME``: the spares (run K1's flow) and the routed hold repair on
sign-off's extraction (run H1), synthesis to GDS, the whole ``signoff run
signoff/rmsc.toml -j 10``, the hold comparison, ``make own-checks`` and ``make handoff``.
Sign-off ended in SIGNOFF PASS with 28 checks passed and ``record`` writing
``runs/signoff.csv``, which was committed as 351fa94::

    PASS  slack        36 of 36 items passed, 378 s
    PASS  clocks       10 of 10 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 1444 s
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks, the spare check among them, and the hand-off views passed::

    PASS  SLVT 5885 of 49850 standard cells, 11.8% (at most 28%)
    PASS  570 spare cells and 114 ties (1.16% of the logic cells; 400 to 600)
    PASS  spare area 77.3 um2 with ties, 1.00% of 7703 um2 of standard cells (at most 2%)
    PASS  every logic cell within 30 um of a complete cluster (farthest 26.8 um, at (210.9, 94.9) um)
    PASS  pin: all 69 as in runs/footprint-1.0.txt
    OWN CHECKS PASS
    HANDOFF PASS

``make signoff`` still ended with status 2, because the project's hold comparison stopped
on a gap in its own script. It took the 100 worst hold ends of mode ``func`` and required
the same ends in mode ``shift``, but two of them are SRAM enables (``u_lb3.u_ram/ce_in`` at
+5.93 ps, the worst end of the design, and ``u_lb1.u_ram/ce_in``), which shift holds low and
does not time::

    FAIL: 2 of the worst ends differ in build/signoff/rmsc/timing/shift/FF/sta.tsv, first u_linebuf.u_lb3.u_ram/ce_in

Commit 2565b32 lets the comparison pass over ends that the other mode does not time, and
still fails if that mode has a worse end of its own (seen failing with the two modes
swapped). Rerun on the S13 build, it passed, and its failing demonstration on the router's
own extraction failed as it should::

    reference session against sign-off's slacks: largest difference 0.002 ps
    term capture  mean  -0.15 min  -0.70 max  +0.10 ps
    term slack    mean  +0.15 min  -0.05 max  +0.70 ps
    PASS: largest slack difference 0.70 ps over 100 ends, bound 1.0 ps
    FAIL: largest slack difference 4.88 ps over 100 ends, bound 1.0 ps

The hand-off SPEF was still the router's own extraction in S13. Commit 90b0c49 writes it with
the extractor that sign-off uses, and the hold report counts only the scan flops that drive a
net (it stopped on the 57 spare flops, which stand on no chain).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (report.json, unless named)
     - S10 (1.1)
     - S13 (1.2)
   * - Setup slack, worst over modes (SS)
     - +40.4 ps
     - +53.8 ps
   * - Hold slack at FF, func and shift
     - +7.7 ps, +7.7 ps
     - +5.9 ps, +6.3 ps
   * - Clock latency at SS, skew, port skew, clock slew
     - 253 ps, 24.7 ps, 12.9 ps, 27.4 ps
     - 242 ps, 31.9 ps, 20.9 ps, 31.9 ps
   * - Placed cells, cell area, utilization
     - 50,539, 7,698.1 um2, 58.5%
     - 49,850, 7,702.9 um2, 58.5%
   * - Spare and tie cells (own check)
     - none
     - 684, 77.3 um2
   * - Power at TT on the workload, of it macros (estimate)
     - 70.2 mW, 47.8 mW
     - 70.1 mW, 47.8 mW
   * - Leakage at TT
     - 1.4 mW
     - 1.4 mW
   * - Static IR drop
     - 1.27% VDD, 1.03% VSS
     - 1.27% VDD, 1.09% VSS
   * - Signal wire length, vias
     - 513,642 um, 553,125
     - 505,351 um, 555,347
   * - Coverage; mutants
     - 100%, 100%; 29 of 30, 18 of 20
     - 100%, 100%; 29 of 30, 18 of 20
   * - Hold buffers (``make hold-report``), of them on scan links
     - 1,086, 16
     - 135, 6
   * - Register clock spread at SS (``make clock-report``)
     - 24.8 ps
     - 31.8 ps
   * - Clock buffers
     - 667
     - 527

The bench ran twelve cases, the ten of 1.1 and the cases ``edges`` and ``masking`` of
design review R18 and R19. The three mutants of ``rmsc_ingress`` survive again, for the
reason that the README gives. The register clock spread misses its bar (runs K1 to K3).

Release runs
------------

Run S14 was ``make signoff THREADS=8`` in a clean clone of commit 298f3ac, which adds to 05f16de
the record, the fixes above and the ECO flow, and changes no input of the layout. Its final
DEF is byte for byte that of S13, and with the renewed record it ended in::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: largest slack difference 0.70 ps over 100 ends, bound 1.0 ps
    FAIL: largest slack difference 4.88 ps over 100 ends, bound 1.0 ps
    OWN CHECKS PASS
    HANDOFF PASS

The second line of the hold comparison is its failing demonstration on the router's own
extraction, which ``make hold-terms-fails`` requires. The hand-off views of S14 are the first
built on the SPEF that sign-off extracts. Their clock insertion in the Liberty views moved by
up to 1.6 ps from S13's, and the port margins by up to 14 ps (``scan_in`` setup at SS).

``signoff run signoff/rmsc.toml --release -j 8`` then ran on the layout of S14 in the same clone
(run S15), with the release bars::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json marks the run as a release run. Commit 298f3ac is therefore release 1.2. The
deck of the ``drc`` check ran, as sign-off runs it, on 79 of the die's 392 windows, and did not
judge 61,987 markers in 14 rules that stock blocks also break. The ECO rehearsal on this layout
is run E2 (runs/e1-eco-rehearsal.rst).

.. image:: s14_routed.png
   :width: 600
