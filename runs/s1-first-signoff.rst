=====================================
S1: first whole sign-off, run R3
=====================================

``signoff run signoff/rmsc.toml`` (signoff 1.6d, ``-j 10``) ran on the layout
of run R3 (commit 11dba70: 12 taps, ``scan_out`` gated) in 24 minutes. The
verdict is SIGNOFF FAIL: 26 checks pass, ``ir``, ``drc`` and ``record`` fail,
and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` have
nothing to judge. The project's own checks (``make own-checks``) all pass on
the same database.

Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.9303 % (at most 2), 20.5 mV at hold10887 (187.083, 73.17)
            fail drop/VSS: 2.487 % (at most 2), 17.4 mV at _071206_ (158.166, 23.76)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 81 of 'Max. vertical width of M6 : 640nm' at (203.58, 60.48) ...
            fail rule/V7.M7.EN.1: 11 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    SIGNOFF FAIL rmsc (not signed off): 26 passed; failed: ir, drc, record

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (report.json)
     - Value
   * - Setup slack, worst over modes and corners
     - +32.0 ps (func, SS)
   * - Hold slack, worst
     - +1.2 ps (func, FF)
   * - Clock latency at SS, skew, port skew
     - 273 ps, 29.1 ps, 13.5 ps
   * - Clock slew at the registers (TT)
     - 23.1 ps
   * - Placed cells, cell area, macro area
     - 51,324, 7,583.9 um2, 13,304.7 um2
   * - Die, utilization
     - 272.16 x 136.08 um, 58.2%
   * - Power at TT on the workload (SRAMs at the stated figures)
     - 70.6 mW, of which 47.7 mW macros (estimate)
   * - Static IR drop
     - 2.93% VDD, 2.49% VSS
   * - Bench latency, sustained rate
     - 21 cycles, 2.0 pixels per clock

Diagnosis
=========

Both DRC rules fail at the grid's via stacks from M5 to M8. The grid has no
M6 or M7 straps, so each stack leaves a pad on M6 as tall as the 1.6 um M8
strap (the rule allows 0.64 um) and a 0.12 um pad on M7 in which the V7 cuts
lack enclosure. Stock blocks end their grid on M6 and never stack these vias.
The markers lie in the checked windows near x = 200 um; every stack of the
grid has the same shape.

The IR drop peaks in the bit-slice band east of the SRAM row, where the
slice registers concentrate power. The block's pins are the whole M9 straps,
so the drop lies below M9: the M5 straps stand 10.8 um apart and the 18 nm
M1 and M2 rails carry the current up to 5.4 um to them.

The fix for both is one grid: M5 straps at 5.4 um, straps on M6 (0.288 um)
and M7 (0.544 um), and connections only between neighbouring layers. It is
listed in signoff/pending until a whole run shows it.

``record`` fails because ``runs/signoff.csv`` is written only by a run with
``--record``, which waits for a passing run.
