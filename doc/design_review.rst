=====================
Design review results
=====================

The architecture plan was reviewed against the statement of work before design
work started, by reviews that had only those two documents. This table keeps
each finding with its failing case, severity, the fix taken into the
specification, and the test or run that covers it. The status column says
what has actually been run.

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
     - open
   * - R2
     - Line-buffer read data used after it stops being valid: at full rate the
       write on beat ``2g+2`` replaces the read data.
     - high
     - Read words captured in registers enabled by the read strobe and held
       until the group is used and written back; the stage plan in the
       specification (Pipeline and latency).
     - Bench runs ``workload`` (full rate) and ``idle`` (random idle cycles).
     - open
   * - R3
     - Row sums subtract the previous row's last seven column sums.
     - medium
     - The row flag, carried to the row-sum stage, clears the sums and the
       seven-deep delay.
     - Bench run ``texture`` (rows of strongly different texture).
     - open
   * - R4
     - A short or slipped row corrupts the column sums and the line buffer for
       the rest of the stripe.
     - high
     - Early row flag, 513th beat or packet beat inside a row ends the stripe
       as an error; pixel beats are dropped until the next frame flag.
     - Bench run ``errors``.
     - open
   * - R5
     - A register packet one cycle after a stripe's last beat is dropped, and a
       packet starting inside the idle window loses its header.
     - high
     - Every packet beat is taken, headers are marked, data beats without a
       header are ignored, registers go to shadow copies that take effect at
       the next frame flag.
     - Bench run ``packets``.
     - open
   * - R6
     - Scan shift writes random words into the tables.
     - medium
     - Each SRAM wrapper holds ``ce_in`` low while ``scan_en`` is high; tables
       are reloaded after scan.
     - Scan shift simulation of the final netlist.
     - open
   * - R7
     - Reset in mid-stripe restarts the stripe at the wrong row.
     - medium
     - After reset pixel beats are dropped until a frame flag; a beat in the
       first cycle after reset is taken normally.
     - Bench run ``reset``.
     - open
   * - R8
     - With ``TAPS`` below 16, an entry whose 16 weights sum to 128 turns a
       flat field of 1023 into 959.
     - medium
     - The specification requires weights ``TAPS`` to 15 to be zero and the
       first ``TAPS`` to sum to 128.
     - Bench run ``flat`` at the chosen ``TAPS``; model self-test at 12 taps.
     - open
   * - R9
     - Only M6 runs west to east over the line-buffer SRAMs, and all their
       nets would cross the easternmost one.
     - high
     - Pair channels hold the read registers, write-back merge and address
       drivers, so about 120 nets a pair cross.
     - Global-route congestion map of the first placement (runs/).
     - open
   * - R10
     - Rotated kernel-table SRAMs cannot be routed: their pins would lie on
       one horizontal line.
     - high
     - ``u_kt0``, ``u_kt1`` and ``u_pdaf`` keep vertical pin edges (R0 or MY).
     - Floorplan check in CI (macro orientation); router marker count.
     - open
   * - R11
     - Hold buffers on 1,567 SRAM inputs and scan overrun the cell budget.
     - medium
     - SRAM clock pins hang on the register tree about 50 ps ahead of their
       launching registers; tree, scan and hold cells counted from the first
       placement before ``TAPS`` is set.
     - Hold-buffer and placed-cell counts in runs/ after the first clock tree.
     - open
