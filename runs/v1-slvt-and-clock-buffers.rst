=====================================================
V1: SLVT share and clock buffers from 1.0 to 1.1
=====================================================

From release 1.0 (run S7, ``TAPS`` 12) to release 1.1 (run S11, ``TAPS`` 14) the SLVT share
of the placed cells rose from 10.9% to 13.4% and the clock buffers from 469 to 667, while
leakage at TT stayed at 1.4 mW. Both layouts were read stage by stage from their databases
(the synthesized netlist, ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route_drt`` and
``6_final``) with short reading scripts that are not part of the repository, and the repair
steps were taken from the flow logs of the same builds. The trial layouts T13 to T16 and
T14N left only their logs, which give the tree and the repair counts but no Vt count. No
stage of the flow was run again.

Cells are counted as in ``make own-checks``: standard cells without taps, fill and decap. A
gate without a unit in its name is given the unit of the registers, SRAMs or clock gates
that it drives. It is counted under "several" where these belong to more than one unit.
Clock buffers are counted as in ``make clock-report``: every buffer and inverter reached
from the ``clk`` port through buffers and clock gates.

Clock buffers
-------------

The tree builder took the same settings in both releases (``CTS_ARGS``, LVT buffers x4, x8
and x12, at most 25 ps of skew). Both trees have seven levels, 68 clock gates and 10 SRAM
clock buffers. The 30 lead buffers of the SRAM chains are taken out after the tree in both
and are not in either count. The sinks grew by 5.9%, from 9,375 to 9,930, and the buffers by
42%. Every gated branch gained leaves, including those whose flop count did not change. The
120 read registers of each line-buffer SRAM went from 5 leaves to 9 or 10. The 1,724
registers of ``u_tensor`` went from 77 leaves to 116. Each leaf drives fewer flops over a
shorter reach. The flops of a branch are not, as a rule, more spread than in 1.0. Those of
``u_window`` lie closer together and those of the line-buffer reads further apart, and both
gained leaves. The extra buffers are small leaves, and BUFx4 rose from 43 to 160.

The trial logs separate the two changes that came with 1.1. At 14 taps with the placement of
1.0 (T14N, incremental placement after the slices) the builder made 475 buffers, 16 or 3.5%
more than S7, less than the sinks grew. The same netlist placed anew after the slices (T14,
whose tree S11 repeats exactly) took 657. The growth follows the new placement and not the
tap count or the tree settings. It is not a fixed cost of placing anew, though. At 16 taps
the new placement took fewer buffers than the incremental one (551 against 577). With the
new placement the count fell from 681 at 13 taps to 551 at 16, while the sinks grew.

.. list-table:: Clock tree at ``4_cts``, unchanged to ``6_final``
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - S7 (1.0)
     - S11 (1.1)
   * - Sinks (flops and SRAM clocks)
     - 9,375
     - 9,930
   * - Clock gates
     - 68
     - 68
   * - Buffers made by the tree builder, of them leaf buffers (log)
     - 459, 392
     - 657, 562
   * - Clock buffers with the SRAM clock buffers
     - 469
     - 667
   * - BUFx4, BUFx8, BUFx12
     - 43, 271, 155
     - 160, 354, 153
   * - Levels
     - 7
     - 7
   * - Flops at level 5, 6, 7
     - 344, 8,613, 408
     - 460, 9,302, 158
   * - Nets that drive flops, mean flops on each
     - 369, 25.4
     - 537, 18.5
   * - Mean reach of a leaf buffer to its farthest flop
     - 11.9 um
     - 9.0 um
   * - Cell density around the flops of a leaf (5 um bins)
     - 0.49
     - 0.53

.. list-table:: Clock buffers of the trials (flow logs)
   :header-rows: 1
   :widths: 16 14 30 20 20

   * - Run
     - ``TAPS``
     - Placement after the slices
     - Built, of them leaf buffers
     - Clock buffers
   * - S7
     - 12
     - incremental
     - 459, 392
     - 469
   * - T14N
     - 14
     - incremental
     - 475, 398
     - 485
   * - T14, S11
     - 14
     - anew
     - 657, 562
     - 667
   * - T13
     - 13
     - anew
     - 681, 571
     - 691
   * - T15
     - 15
     - anew
     - 574, 455
     - 584
   * - T16N
     - 16
     - incremental
     - 577, 488
     - 587
   * - T16
     - 16
     - anew
     - 551, 453
     - 561

SLVT share
----------

Synthesis and global placement leave both netlists alike (1.0% and 1.1%, then 7.1% and
7.4%). The setup repair at placement swaps fewer cells in 1.1. It swapped 6,227 against
10,399 in S7 and 14,926 in T14N, and it left 12.4% against 13.5%. The new placement shortens
the wiring (record r4-unit-regions.rst), so longer wires are not the cause. The longer adder
trees of ``u_interp`` are not the cause either. ``u_interp`` has 15% more cells in S11 and
fewer SLVT cells after placement than in S7 (1,486 against 1,611).

The share splits after the tree. In S7 the repair after the tree put 1,642 cells back to LVT
(666 in ``u_interp``) and moved only 431 to SLVT, for a net loss of 1,240 SLVT cells. In S11
it put back 852, moved 1,011 to SLVT and inserted 598 SLVT buffers against 239 removed, a
net gain of 518. The two repairs started far apart, as the first rows of their logs show
(WNS, TNS, ends under the 30 ps margin, worst end). S7 is first, then S11::

    0 | 0 | 0 | 0 | 0 | 0 | +0.0% |  -66.077 | -3360.2 | 176 | u_interp.s18_half_sum\[1\]\[0\]\[19\]$_DFF_P_/D
    0 | 0 | 0 | 0 | 0 | 0 | +0.0% | -227.869 | -9345.4 | 306 | u_tensor.u_gate_s5.u_icg/SE

Of the S11 gain, 214 cells are on the fan-out of ``scan_en``. This is the path from the port
to the test enables of the clock gates, whose budget follows the tree (run T15 missed setup
on it). In S11 the repair inserted 914 buffers against 330 in S7. The repair on global
routes then added 290 SLVT cells in S11 (206 of them in ``u_interp``) against 105 in S7.
This brings 1.1 to 13.7% before routing. T14N, at 14 taps with the placement of 1.0, started
the same repair at -174.2 ps on ``u_window.u_s6_gate`` (160 ends), so the slow test-enable
path does not come from the new placement alone.

The hold margins do not raise the share. The routed repair of S11 added 868 hold buffers
(228 at 8 ps, then 637 and 3 at 12 ps for data ends), all LVT. This lowered the share from
13.7% to 13.4%. Run S9, with the 8 ps pass alone, had the same 6,793 SLVT cells among 49,899
cells (13.6%). The setup margins (30 ps in the repairs after the tree and on global routes,
25 ps in the routed repair) are the same in both releases. In S7 the routed repair mended
setup as well and added 42 SLVT cells.

Netlist size accounts for only a small part of the rise. With each unit at its SLVT share of
1.0, the 1.1 netlist would carry about 5,530 SLVT cells (10.9%). The other 1,260 cells come
from the repair after the tree and on global routes. Of these, ``u_interp`` takes about 550
and ``u_window`` about 600.

.. list-table:: SLVT cells by stage
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - S7 cells
     - S7 SLVT
     - S11 cells
     - S11 SLVT
   * - Synthesized netlist
     - 42,520
     - 443 (1.0%)
     - 45,444
     - 481 (1.1%)
   * - Global placement (``3_3_place_gp``)
     - 46,003
     - 3,286 (7.1%)
     - 48,561
     - 3,588 (7.4%)
   * - Placed and repaired (``3_place``)
     - 45,737
     - 6,195 (13.5%)
     - 48,421
     - 5,985 (12.4%)
   * - Tree and repair (``4_cts``)
     - 46,393
     - 4,955 (10.7%)
     - 49,638
     - 6,503 (13.1%)
   * - Global route and repair (``5_1_grt``)
     - 46,572
     - 5,060 (10.9%)
     - 49,671
     - 6,793 (13.7%)
   * - Detailed route (``5_2_route_drt``)
     - 46,572
     - 5,060 (10.9%)
     - 49,671
     - 6,793 (13.7%)
   * - Routed repair, final (``6_final``)
     - 46,620
     - 5,102 (10.9%)
     - 50,539
     - 6,793 (13.4%)

.. list-table:: Vt moves of each repair, by cell (counted between the stage databases)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - S7 to SLVT, to LVT
     - S7 SLVT added, removed
     - S11 to SLVT, to LVT
     - S11 SLVT added, removed
   * - Global placement and its own repair
     - 1,706, 146
     - 1,315, 32
     - 2,036, 129
     - 1,232, 32
   * - Repair at placement
     - 3,082, 401
     - 504, 276
     - 2,662, 352
     - 183, 96
   * - Repair after the tree
     - 431, 1,642
     - 136, 165
     - 1,011, 852
     - 598, 239
   * - Repair on global routes
     - 117, 28
     - 57, 41
     - 419, 122
     - 83, 90
   * - Routed repair
     - 26, 2
     - 18, 0
     - 0, 0
     - 0, 0

The repair logs count these steps as Vt changes in either direction (``Resized ... VT``). S7
logs 10,399 at placement, 3,165 and 2,935 after the tree, 67 and 2,825 on global routes, and
24 in the routed repair. S11 logs 6,227, then 7,016 and 662, then 612 and 0, and none in the
routed repair.

.. list-table:: SLVT by unit, final
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - S7 SLVT of cells
     - S7 share
     - S11 SLVT of cells
     - S11 share
   * - ``u_interp``
     - 1,023 of 9,033
     - 11.3%
     - 1,804 of 11,083
     - 16.3%
   * - ``u_window``
     - 2,064 of 19,721
     - 10.5%
     - 2,803 of 20,989
     - 13.4%
   * - ``u_tensor``
     - 1,349 of 9,474
     - 14.2%
     - 1,423 of 9,707
     - 14.7%
   * - several units (``scan_en`` and shared cones)
     - 452 of 2,903
     - 15.6%
     - 506 of 2,945
     - 17.2%
   * - ``u_ktable``, ``u_linebuf``, others
     - 214
     -
     - 257
     -

Of the final SLVT cells, the fan-out of ``scan_en`` holds 707 in S7 and 861 in S11.

What was not checked
--------------------

No database exists between the tree and its repair, so the 306 ends of S11 and the 176 of S7
were not split by unit or path. The reason that the S7 repair could give 1,642 cells back to
LVT after the tree was not traced path by path. The trials kept no database, so T14N, which
would separate taps from placement for the SLVT share, has no Vt count. Its repair logged
more Vt changes at placement than S7 (14,926) and fewer after the tree (3,850 and 696). The
reason that the tree builder makes smaller leaves on the new placement was not traced into
its clustering. The higher cell density around the flops (0.53 against 0.49) fits its own
message that leaves are sized "where the rows have room", but it does not prove it. Leakage
was not recomputed by step. Its figure of 1.4 mW for both releases is that of sign-off in S7
and S10.
