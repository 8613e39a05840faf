=====================================
S5: hold buffers by the path they fix
=====================================

The routed layout of run S5 holds 4,701 hold buffers among its 50,777 placed
cells. ``make hold-report`` (``scripts/report_hold_buffers.tcl``) classes
each of them by the path that it repairs and writes
``build/rmsc/hold_buffers.rpt``. It ran on a rebuild of the S5 layout from
the inputs of commit 4d6ce7e at 8 threads. The clock report of that rebuild
gives the same counts as S5: 50,777 placed cells, 4,701 hold buffers, 537
clock buffers and 68 clock gates.

The report groups the buffers into chains. A chain starts at the first hold
buffer after a real driver, and it is followed back through buffers,
inverters and delay cells to that driver and forward to its loads. Where
logic stands before or after a chain, the worst early path through the chain
names the register or port at that end. Timing uses the shift and functional
constraints with the extracted parasitics at both corners, and hold is read
at the fast corner. A buffer that fits no class stops the report. Both runs
take about 15 s together at 4 threads.

.. list-table:: Hold buffers by class, functional mode, fast corner
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Class
     - Buffers
     - Chains
     - Worst hold (ps)
     - Median hold (ps)
   * - Scan link (flop to the next flop's SI)
     - 2,791
     - 2,007
     - 6.6
     - 17.8
   * - Register to register (flop to D)
     - 1,004
     - 864
     - 9.2
     - 19.0
   * - SRAM input
     - 633
     - 412
     - 10.2
     - 30.4
   * - Input port ``w_stream``
     - 57
     - 23
     - 5.4
     - 22.8
   * - Input port ``scan_in``
     - 34
     - 8
     - 10.6
     - 21.6
   * - Input port ``scan_en``
     - 1
     - 1
     - untimed
     - untimed
   * - Other: one chain from a flop to both a D pin and the next SI
     - 181
     - 44
     - 12.8
     - 35.4
   * - Total
     - 4,701
     - 3,359
     -
     -

Shift mode gives the same classes, except that three chains to NOR gates
in front of SRAM inputs have no timed path there, because ``scan_en`` holds
those gates. They stand as other in shift mode and as SRAM input above. The
buffer on ``scan_en`` sits in its buffer tree, and that port is constant in
both modes.

Scan links
----------

The eight chains hold the 9,365 scan flops and so 9,357 links from flop to
flop. Hold buffers sit on 2,053 of these links, 2,975 buffers in all. These
are the scan-link class, the 44 shared chains and two chains that also feed
an SRAM input. In each of the 2,053 links the capture flop hangs on another
leaf buffer than the launch flop, and no link whose two flops share a leaf
buffer needed a buffer. In 2,033 of them the two flops also lie under
different clock gates. Their clock paths then part high in the tree: in
1,228 links the last cell that both share lies 5 or 6 stages above the flops.

Report lines (identical in both modes)::

    links buffered    2053, capture on another leaf buffer  2053, of which capture clock later  1302
    links buffered   on another leaf buffer, mean capture late minus launch late 2.5 ps, minus launch early 26.1 ps
    links buffered   on another leaf buffer, mean pessimism removed 8.3 ps, under another clock gate 2033
    links buffered by tree stages below the split: 2: 32, 3: 382, 4: 411, 5: 534, 6: 694
    hold buffers on links: 0 where both flops share a leaf buffer, 2975 where they do not
    links unbuffered  7304, capture on another leaf buffer  2013, of which capture clock later   709
    links unbuffered on another leaf buffer, mean capture late minus launch late -2.5 ps, minus launch early 21.5 ps
    links unbuffered on another leaf buffer, mean pessimism removed 14.9 ps, under another clock gate 1277

The nominal skew is not what costs the buffers. The capture clock arrives
later in only 1,302 of the 2,053 buffered links, by 2.5 ps on average. The
cost is the 5% derate on the clock paths that the two flops do not share. On
average the capture flop's late arrival stands 26.1 ps after the launch
flop's early arrival, and pessimism removal takes back only the part on
shared cells, 8.3 ps for these links against 14.9 ps for the links that met
hold without buffers. A direct hop from QN to SI is too short to cover the
rest together with the 8 ps hold uncertainty and the SI hold time. Stitching
orders the flops by location alone, so a chain crosses between the subtrees
of the 68 clock gates wherever their flops mix.

The worst buffered links at the fast corner (clock arrivals late and early,
in ps):

.. list-table::
   :header-rows: 1
   :widths: 30 10 13 30 13 4

   * - Launch, leaf buffer
     - Launch clock
     - Capture, leaf buffer
     - Capture clock
     - Slack (ps), buffers
     - Chain
   * - ``u_linebuf.s3_pixel[1]``, ``clkbuf_leaf_55_clk``
     - 185.2, 163.5
     - ``u_linebuf.g_slot[13].hold_word[12]``, ``clkbuf_leaf_1__010901_``
     - 185.8, 162.2
     - 6.6, 1
     - 2
   * - ``u_interp.s15_valid``, ``clkbuf_leaf_33_clk``
     - 176.9, 155.7
     - ``u_tensor.g_write_back[0].g_half[1].held_sum[20]``, ``clkbuf_leaf_3__010891_``
     - 186.2, 162.7
     - 7.4, 1
     - 5
   * - ``u_linebuf.s4_odd_pixel[8]``, ``clkbuf_leaf_2__010878_``
     - 182.2, 160.7
     - ``u_linebuf.g_slot[11].hold_word[31]``, ``clkbuf_leaf_0__010905_``
     - 190.6, 166.4
     - 8.0, 1
     - 1
   * - ``u_window.s5_window_flag[34]``, ``clkbuf_leaf_11__010875_``
     - 187.9, 163.7
     - ``u_window.s8_mean[55]``, ``clkbuf_leaf_4__010869_``
     - 191.9, 168.0
     - 8.1, 1
     - 4
   * - ``u_linebuf.g_slot[14].read_word[17]``, ``clkbuf_leaf_2__010884_``
     - 183.3, 160.4
     - ``u_linebuf.g_slot[13].hold_word[33]``, ``clkbuf_leaf_3__010901_``
     - 185.9, 162.3
     - 8.3, 1
     - 2

The worst links of all carry no buffer. They met hold by 4.9 to 6.2 ps
after the repair, such as ``u_linebuf.s4_even_pixel[14]`` to
``u_linebuf.g_slot[13].hold_word[18]`` (4.9 ps, launch clock 190.0 and
167.4 ps, capture clock 185.6 and 162.0 ps).

Not checked
-----------

The classes rest on the name that the repair gives its buffers (``hold``
followed by a number). A chain that reaches its register or port through
logic is classed by its worst early path alone. The rebuild was compared
with S5 by its counts only, and no sign-off ran on it.
