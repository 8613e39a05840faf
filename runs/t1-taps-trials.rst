=====================================
T13 to T16: TAPS from the cell count
=====================================

The statement of work plans 16 taps and accepts 12 to 16 after trial synthesis (Sizing).
Release 1.0 set ``TAPS`` = 12 from a routed count of 50,777 cells that still held 4,701 hold
buffers. Once the closure work had removed most of them, 1.0 placed 46,601 cells, 6.8% under
the planned 50,000, so ``TAPS`` was chosen again from trial layouts.

Each trial took ``make layout THREADS=5`` (about five minutes) in a build of its own, on
commit 8f8248d with ``TAPS`` set in ``rtl/rmsc_pkg.sv``; T14 is the flow of commit 3c2b4e8,
which sets ``TAPS`` = 14, and the sign-off build of that commit at eight threads (run S9)
gave the same figures. The outline is that of 1.0 (272.160 x 136.080 um), which
``scripts/outline.tcl`` now sizes from the frozen cell area. Cells are placed standard cells
as ``make own-outline`` counts them (no taps, fill or decap); cell area is theirs, without the
SRAMs. Slack is the flow's own final report after the routed repair. Overflow counts global-
route tracks over the adjusted capacity; no edge was short of real tracks in any run.

.. list-table::
   :header-rows: 1
   :widths: 8 11 10 9 9 9 11 10 10 13

   * - Run
     - ``TAPS``
     - Cells
     - From 50,000
     - Hold buffers
     - Clock buffers
     - Cell area (um2)
     - WNS SS (ps)
     - Hold FF (ps)
     - Overflow (tracks)
   * - T13
     - 13
     - 48,130
     - -1,870
     - 361
     - 691
     - 7,444
     - +47.3
     - +8.2
     - 272
   * - T14
     - 14
     - 49,899
     - -101
     - 446
     - 667
     - 7,661
     - +33.7
     - +8.1
     - 726
   * - T15
     - 15
     - 50,665
     - +665
     - 161
     - 584
     - 7,824
     - -26.9
     - +8.2
     - 521
   * - T16
     - 16
     - 52,035
     - +2,035
     - 339
     - 561
     - 8,059
     - +40.8
     - +8.1
     - 507

A tap costs about 1,300 cells. ``TAPS`` = 14 lies 101 cells from the plan and the next
nearest, 15, lies 665 cells from it. The two distances differ by more than 500 cells, so 14
is taken and not the larger value. T15 missed setup by 26.9 ps (3% of the period) on the path
from ``scan_en`` to the test enable of ``u_window.u_s8_gate``, a port path whose budget
follows the tree; 14 does not need that path mended.

The starting utilization on the 1.0 outline is 55.1% at 14 taps (synthesized cells
6,622.7 um2), against 54.0% at 12.

Earlier counts
--------------

The first trials ran with placement regions for the classifier and the patch (commit
6f91c3a, runs T13R to T16R), which were dropped afterwards (record r4-unit-regions.rst).
They also pointed to 14:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``TAPS``
     - 13
     - 14
     - 15
     - 16
   * - Cells with regions
     - 48,398
     - 50,460
     - 52,012
     - 53,576
   * - WNS SS (ps)
     - +45.3
     - +40.4
     - +45.3
     - +48.6

The counts move by up to 1,500 cells with the placement flow at one ``TAPS``, so the choice
was made with the flow that the release uses.
