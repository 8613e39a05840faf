=====================
Design review results
=====================

The architecture plan was reviewed against the statement of work before design
work started, by reviews that had only those two documents. This table keeps
each finding with its failing case, severity, the fix taken into the
specification, and the test or run that covers it. The status column says
what has actually been run. R12 came from the first global route and changed
the floorplan of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 20 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The kit's ``fakeram_256x128`` model ORs a write into the old word, so a
       lane written with 0x155 and later with 0x2AA reads 0x3FF from row 16 on.
     - high
     - Own models of all three macros, in which a write replaces the word and
       the output is unknown after any cycle that is not a read.
     - Bench run ``workload`` (a 40-row stripe, more than 32 rows of distinct
       content) against the reference model.
     - bench run ``workload`` passes (40-row stripe, bit-exact)
   * - R2
     - Line-buffer read data used after it stops being valid: at full rate the
       write on beat ``2g+2`` replaces the read data.
     - high
     - Read words captured in registers enabled by the read strobe and held
       until the group is used and written back; the stage plan in the
       specification (Pipeline and latency).
     - Bench runs ``workload`` (full rate) and ``idle`` (random idle cycles).
     - bench runs ``workload`` and ``idle`` pass
   * - R3
     - Row sums subtract the previous row's last seven column sums.
     - medium
     - The row flag, carried to the row-sum stage, clears the sums and the
       seven-deep delay.
     - Bench run ``texture`` (rows of strongly different texture).
     - bench run ``texture`` passes; a model variant without the clear changes 12,091 of its 17,170 classes
   * - R4
     - A short or slipped row corrupts the column sums and the line buffer for
       the rest of the stripe.
     - high
     - Early row flag, 513th beat or packet beat inside a row ends the stripe
       as an error; pixel beats are dropped until the next frame flag.
     - Bench run ``errors``.
     - bench run ``errors`` passes
   * - R5
     - A register packet one cycle after a stripe's last beat is dropped, and a
       packet starting inside the idle window loses its header.
     - high
     - Every packet beat is taken, headers are marked, data beats without a
       header are ignored, registers go to shadow copies that take effect at
       the next frame flag.
     - Bench run ``packets``.
     - bench run ``packets`` passes
   * - R6
     - Scan shift writes random words into the tables.
     - medium
     - Each SRAM wrapper holds ``ce_in`` low while ``scan_en`` is high; tables
       are reloaded after scan.
     - Scan shift simulation of the final netlist.
     - scan-shift simulation (own check) passes on the placed and routed netlists, no SRAM enable with ``scan_en`` high
   * - R7
     - Reset in mid-stripe restarts the stripe at the wrong row.
     - medium
     - After reset pixel beats are dropped until a frame flag; a beat in the
       first cycle after reset is taken normally.
     - Bench run ``reset``.
     - bench run ``reset`` passes
   * - R8
     - With ``TAPS`` below 16, an entry whose 16 weights sum to 128 turns a
       flat field of 1023 into 959.
     - medium
     - The specification requires weights ``TAPS`` to 15 to be zero and the
       first ``TAPS`` to sum to 128.
     - Bench run ``flat`` at the chosen ``TAPS``; model self-test at 12 taps.
     - bench run ``flat`` passes at 12 taps; model self-test passes
   * - R9
     - Only M6 runs west to east over the line-buffer SRAMs, and all their
       nets would cross the easternmost one.
     - high
     - Pair channels hold the read registers, write-back merge and address
       drivers, so about 120 nets a pair cross.
     - Global-route congestion map of the first placement (runs/).
     - run R2: M6 over the SRAM row 16% to 35% of free tracks, ``u_cs`` 55%, all below 70%
   * - R10
     - Rotated kernel-table SRAMs cannot be routed: their pins would lie on
       one horizontal line.
     - high
     - ``u_kt0``, ``u_kt1`` and ``u_pdaf`` keep vertical pin edges (R0 or MY).
     - Floorplan check in CI (macro orientation); router marker count.
     - floorplan check in CI passes and fails on a turned ``u_kt0``; router markers 0 (run R2)
   * - R11
     - Hold buffers on 1,567 SRAM inputs and scan overrun the cell budget.
     - medium
     - SRAM clock pins hang on the register tree about 50 ps ahead of their
       launching registers; tree, scan and hold cells counted from the first
       placement before ``TAPS`` is set.
     - Hold-buffer and placed-cell counts in runs/ after the first clock tree.
     - run R2: 5,973 hold buffers (about 3,500 on scan links) and 567 clock buffers; see runs/
   * - R12
     - Turned by 90 degrees along the north edge, as the plan allows,
       ``u_cs`` (``fakeram_256x128``) has no pin that the router can reach
       (``DRT-0073`` on 265 pins in every turned orientation).
     - high
     - ``u_cs`` stands upright at the east end of the SRAM row, pins east
       toward the tensor (specification, Floorplan and clocking).
     - Runs P4 and P5; router marker count of the routed layout.
     - run R2: 0 markers
