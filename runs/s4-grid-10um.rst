=====================================================
S4: grid straps every 10.8 um, whole sign-off
=====================================================

Runs S2 and S3 left the static drop open: 4.29% on VDD at ``u_pdaf`` and
2.62% on VSS beside ``u_cs``, against 2%. The sign-off report of S3 showed
the cause. The SRAMs draw 47.7 of the block's 70.4 mW (their Liberty power
plus the stated figure of each instance), about 5 mW each in the line-buffer
row, and at a 21.6 um pitch each SRAM met at most one M6 strap and one via
stack of each net. The current file of S3 has 4.8 mA in one M6 segment next
to ``u_pdaf``, whose only VDD stack lies at its east edge.

The grid was chosen from that current path. Denser straps on M8 and M9
alone would leave the crowding below them, on M6 and in the stacks, so the
straps on M6, M7, M8 and M9 all repeat every 10.8 um. Four grids had first
been compared in an analysis that the repository does not hold, so its
figures are left out here; the figures that decide are those of this run.

This grid keeps M6 at 0.288 um, so that the line-buffer read data still has
its tracks over the SRAM row, and it puts M7 straps of both nets over every
SRAM, which are 16.7 um wide. Only ``scripts/pdn.tcl`` changed (commit e904466, without the
routed repair of commit b98f7fb). ``make layout`` then ran from the
floorplan, and ``signoff run signoff/rmsc.toml -j 10`` ran whole on the
result in 20 minutes.

Excerpt of the report::

    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000986 ns (at least 0), w_stream[19] to u_ingress.s1_beat[19]$_DFF_P_/D; 1 of 20275 endpoints miss
            fail hold/shift/FF: -0.000986 ns (at least 0), w_stream[19] to u_ingress.s1_beat[19]$_DFF_P_/D; 1 of 20265 endpoints miss
    PASS  power        3 of 3 items passed
    FAIL  ir           2 of 4 items passed
            drop/VDD: 1.2671 % (at most 2), 8.87 mV at u_flags.u_pdaf.u_ram (9.44, 38.88)
            drop/VSS: 1.2114 % (at most 2), 8.48 mV at rebuffer8004 (186.921, 43.74)
            fail pending/drop/VDD: nothing fails under the pending row rmsc:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row rmsc:ir:drop/VSS: remove the row
    SIGNOFF FAIL rmsc (not signed off): 26 passed; failed: ir, slack; open: record

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (report.json)
     - Value
   * - Static IR drop
     - 1.27% VDD, 1.21% VSS
   * - Setup slack, worst (SS)
     - +18.9 ps
   * - Hold slack, worst (FF)
     - -1.0 ps, one input path
   * - Power at TT on the workload
     - 70.5 mW, of which 47.7 mW macros (estimate)
   * - Placed cells, cell area, utilization
     - 50,776, 7,550.2 um2, 58.1%
   * - Clock latency, skew, port skew, clock slew
     - 304 ps, 58.8 ps, 15.5 ps, 28.0 ps

The drop now passes on both rails with DRC clean, so the grid is kept and
the ir rows leave signoff/pending. The ``ir`` failures above are only those
stale rows. The one hold miss is on an input port path that the repair
after global route had left met; the flow's own final report read -0.6 ps
there. It led to the repair after detailed routing (run S5).
