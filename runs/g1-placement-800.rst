===============================================
G1: the release 1.2 RTL placed at 800 ps
===============================================

Run G1 places the RTL of release 1.2 (unchanged since the freeze 3c2b4e8) with the
layout and synthesis timed at the 1.25 GHz grade: commit 6c09bca with the 800 ps
constraints of d6d0bd4 (``constraints/rmsc_1250mhz_func.sdc``), ``make place THREADS=8``.
Scan flops, clock gates, OCV and the 30 ps setup uncertainty are in; the clock is ideal.

Synthesis estimated the netlist 1 ps short of 800 ps. The placement's own repair ended
22.8 ps short (it reads "needs a period of 822.8"), worst path
``u_window.s5_column_flag[4]`` to ``u_window.s6_group_count[13]``. After legalization
the report on the placed database read worse:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.2 placement (S14) at 800 ps
     - G1
   * - Worst setup slack, placement repair
     - (not run at 800)
     - -22.8 ps
   * - Worst setup slack, detailed placement, extraction rules
     - -66.3 ps
     - -365.1 ps
   * - Placed cells
     - 49,850
     - 52,532
   * - SLVT share
     - 11.8%
     - 17.7%
   * - Cell and SRAM area, utilization
     - 58.5%
     - 21,202 um2, 59%

``scripts/report_paths.tcl`` wrote the 200 worst setup ends and
``scripts/classify_paths.py`` sorted them by unit and cause (``runs/g1_paths.txt``)::

   paths 200, worst slack -365.1 ps, last 22.5 ps
   cause depth 194, wire 6
   from       to         cause   paths  worst_ps  levels  wire%   dist    fan
   u_window   u_window   depth      69    -365.1      21     22     66      0
   u_window   u_window   wire        4     -32.8      22     33    119      0
   u_tensor   u_tensor   depth      66     -18.4      16     12     47      0
   u_interp   u_interp   depth      41      -8.3      19      5     32      0
   u_ktable   u_interp   depth      18      -5.1      16      1     24      0
   u_tensor   u_tensor   wire        2      18.6      21     22    154      0

No path starts at an SRAM output or ends at a port, and none is bound by fanout. The nine
worst (-240 to -365 ps, ``s5_position`` to ``s6_group_sum`` and ``s5_half_sum``) run
through three full adders that legalization moved 20 um west, from x = 168 to 148 um, out
of the window's crowded slice bands; the same paths read about -20 ps before it. Behind
them and the rest lies logic depth: 20 to 23 levels of carry-save adders in the window's
group sums, the tensor's column-sum update (``s8_cs_word`` to ``s8_sum``) and classifier
squares, and the interpolator's products and sums. On the 1.2 placement the same units
lead the list at 800 ps (window -66, tensor -59, ``u_ktable`` to ``u_interp`` -53,
interpolator -48 ps).

The fix is in the RTL (specification, Speed grades): a stage in the window's group sums,
one in the classifier and one in the multiply-accumulate. Reaching 800 ps by the repair
alone would keep the SLVT share near 18% and leave no margin for the tree.

Clock tree on G1
----------------

The same build through the tree (``make cts THREADS=4``) ended 98 ps short at SS after
repair, with 7,086 ends failing. The worst paths all started at ``scan_en``: the layout's
constraints leave it free so that its buffer tree and the shift paths' hold are repaired,
and at 800 ps its 450 ps outside budget and 170 ps of fanout tree miss the SRAM enables
(``u_flags.u_pdaf.u_ram/ce_in``) and the clock gates' test enables. The repair then judged
the period out of reach and took fewer steps (its message RSZ-9960). Sign-off holds
``scan_en`` constant in both modes (0 in func, 1 in shift), so no sign-off check times a
change of it, and the layout's constraints now give it four cycles from its port
(``constraints/rmsc_flow.sdc``). The comment there says that mode shift times it; that is
wrong, and it stays until the layout's inputs next change. Its arc into the block grew from
102 to 295 ps at SS (hand-off port table of run S17), which a tester must allow before the
clock edge that follows a change of ``scan_en``.
