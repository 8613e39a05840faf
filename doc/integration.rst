==============================
Sundial-RMSC integration guide
==============================

``rmsc`` is a flat ASAP7 hard macro of 272.160 x 136.080 um that turns the
Tetra2 stripes from the stripe sequencer into Bayer pixels for the packer. It
has one clock, ``clk``, at 1.1 GHz (909 ps). It takes two pixels in every
cycle on the west edge and gives out two Bayer pixels per cycle on the east
edge, 21 cycles after the beat that completes their window. It holds ten SRAM
macros and 49,850 placed standard cells, with 14 taps per output pixel. Of
these cells 684 are spare and tie cells kept for late fixes, and the design
takes the other 49,166. The function is in the specification and the beat,
packet and register formats in the interface description.

This guide describes release 1.2. Its figures come from run S13, the sign-off
of commit 05f16de on a clean checkout (``make signoff THREADS=8
SIGNOFF_ARGS=--record``). Run S14 rebuilt the same layout from the release
commit 298f3ac and wrote the hand-off views with the SPEF that sign-off
extracts, so the Liberty and port timing figures come from the views of S14. Releases 1.0 and
1.1 fit the same footprint, and the last two sections list what changed.

Hand-off views
==============

``make handoff`` writes the views of the routed layout to
``build/rmsc/handoff/``.

.. table:: Hand-off views in ``build/rmsc/handoff/``
   :widths: 25 35 40

   ===========================  ========================================  ===============================================
   View                         File                                      Use
   ===========================  ========================================  ===============================================
   Layout                       rmsc.gds                                  GDS of the block, for the chip's GDS and DRC
   Abstract                     rmsc.lef                                  LEF with the outline, pins and obstructions
   Timing model, slow           rmsc_slow.lib                             Liberty at SS
   Timing model, fast           rmsc_fast.lib                             Liberty at FF
   Netlist                      rmsc.v                                    logic and spare cells, for simulation and timing
   Netlist with physical cells  rmsc_physical.v                           with taps and fill, for LVS
   Parasitics                   rmsc_slow.spef, rmsc_fast.spef            SPEF at SS and at FF
   Constraints, functional      rmsc_func_slow.sdc, rmsc_func_fast.sdc    SDC of mode ``func`` at SS and at FF
   Constraints, scan shift      rmsc_shift_slow.sdc, rmsc_shift_fast.sdc  SDC of mode ``shift`` at SS and at FF
   Slice script                 slices.tcl, floorplan_geometry.tcl        the script that places the bit-sliced registers
   Slice sites                  slice_sites.tsv                           the site of every bit-sliced register
   Port timing                  port_timing.txt                           the table of port timing below
   ===========================  ========================================  ===============================================

Each SDC stands alone, so you can read it without the project's scripts. Its
port budgets are written as numbers against the built tree, counted from the
clock of the register that lies nearest the mean arrival at that corner, so
there is one file for each corner. ``make handoff`` reads every view back: the
LEF and Liberty in OpenROAD, each netlist linked against them, the SPEF and the
SDC on the netlist, and the GDS in KLayout.

The SPEF views are extracted as sign-off extracts the layout, and the block's
hold was repaired on the same extraction, so internal slacks that you read with
these views agree with sign-off's. In release 1.1 they came from the router's
own extractor, which reads the 100 worst hold ends at FF from 1.2 ps below to
4.9 ps above sign-off (run S13, ``make hold-terms-fails``).

The SRAMs are the kit's ``fakeram`` macros, whose Liberty views exist only at the
typical corner. The block's constraints derate their delays by 10% both ways,
and every timing or power figure that involves an SRAM is an estimate.

Outline and placement
=====================

The block is a rectangle of 272.160 x 136.080 um (37,035.5 um2), long side
west to east. Its core is inset by 1.08 um on every side. Place it in R0, so
that ``w_stream`` faces the stripe sequencer on the west and ``e_stream`` the
packer on the east. MX, MY and R180 are also legal, but a turn by 90 degrees
is not, because it would turn the SRAMs' fins (specification, Floorplan and
clocking, Macros).

.. figure:: floorplan.png
   :width: 100%

   Floorplan of the routed block of release 1.2 (run S14), from ``make
   floorplan-picture``.

Keep-outs
---------

The block uses every metal layer over its whole outline: M1 and M2 for the
rails, M2 to M7 for signals and M5 to M9 for its grid. Route no wire of the
parent over it, and place no cell inside it. The abstract blocks M1 to M9
over the whole outline except the pins. The signal pins and the ends of the
M9 straps lie on the edges themselves, so keep the parent's own shapes on M4,
M5 and M9 at the layers' spacing from the edges wherever they are not meant
to connect.

Pins
----

The stream pins sit on M4 in bit order, bit 0 lowest, centred at mid-height of
the west and east edges. ``clk``, ``rst_n``, ``scan_en`` and the scan pins sit
on M5 on the south edge, with each ``scan_in[n]`` beside its ``scan_out[n]``.
The tables below are generated from the routed DEF by
``scripts/pin_table.py``. ``make pin-table`` writes them to
``build/rmsc/pins.rst``, of which doc/pins.rst is the committed copy. Every
position is the centre of the pin shape. The committed copy was written from
the layout of run S10, and the table of run S13 is the same.

.. include:: pins.rst

Power
=====

The block's grid has rails on M1 and M2 and straps on M5 to M9, each layer
joined only to its neighbours (``scripts/pdn.tcl``). Its supply pins are the
M9 straps, 1.6 um wide, which run north to south across the block every
10.8 um for each net, with VDD and VSS alternating every 5.4 um. The M8
straps run west to east and end inside the core. Feed the M9 straps from the parent's grid at the north edge, the south edge
or both, at the positions in the table of supply pins.

The block's own static drop is 1.27% on VDD and 1.09% on VSS (run S13), with
every M9 pin an ideal supply and the SRAMs at the specification's assumed
power. The specification allows 2% per rail for the whole chain from the
supply, and the parent's drop up to the block's pins adds to the block's own.
The parent's grid must therefore drop at most 0.73% on VDD and 0.91% on VSS
at the M9 pins, which is 5.1 mV and 6.4 mV of the 0.70 V at which the drop
was analysed.

.. table:: Power on the bench's workload run, TT corner (estimate, run S13)
   :widths: 50 20 30

   ==========================================  =========  ==============================
   Part                                        Power      Source
   ==========================================  =========  ==============================
   Registers                                   10.9 mW    sign-off power report
   Logic                                       7.3 mW     sign-off power report
   Clock tree                                  4.1 mW     sign-off power report
   SRAMs at the specification's figures        16.3 mW    7 x 2.0, 2 x 1.0, 1 x 0.3 mW
   Added by the SRAMs' typical models          31.5 mW    sign-off power report
   SRAMs together                              47.8 mW    sign-off power report
   Total                                       70.1 mW    sign-off power report
   ==========================================  =========  ==============================

Leakage is 1.40 mW of the total at TT, of which the SRAMs' typical models
give 1.29 mW, and the Liberty views give 2.08 mW at SS and 1.35 mW at FF.
Every figure of this table is an estimate, because the SRAM part uses the
specification's assumed figures on top of models that exist only at the
typical corner.

The 684 spare and tie cells draw 0.08 mW, 0.11% of the total, nearly all of
it in the clock pins of the 57 spare flops. They leak 0.8 uW at TT, 0.05% of
the block's leakage. These shares are the sums over the instances named
``spare_*`` in sign-off's power of each instance, which counts the switching
of the spare flops' clock nets under the clock tree.

Clock
=====

Deliver one clock at ``clk``, with a period of 909 ps (1.1 GHz) in functional
mode and 5,000 ps (200 MHz) in scan shift. The block was closed with a clock
uncertainty of 30 ps for setup and 8 ps for hold, and 5% OCV at both
corners. Your clock's jitter must fit within those uncertainties. The
constraints drive ``clk``, like every input, from a ``BUFx4_ASAP7_75t_L``, so
the transition at the pin must be no slower than that cell gives into the
pin's load, 34 ps at SS and 17 ps at FF (run S13).

Inside the block, one tree of LVT buffers runs from ``clk`` to every register,
spare flop and clock gate. Each SRAM is clocked 52 to 60 ps at SS (27 to 37 ps
at FF) ahead of the mean of the registers (specification, Floorplan and
clocking, Clock tree).

.. table:: Clock insertion delay from ``clk`` to the registers (run S13; Liberty view of run S14)
   :widths: 52 24 24

   ==================================================  ===========  ===========
   Figure                                              SS           FF
   ==================================================  ===========  ===========
   Mean, midway between early and late arrival         241.9 ps     140.9 ps
   Late arrival, earliest to latest register           248.3 ps to  141.3 ps to
                                                       280.1 ps     165.1 ps
   In the Liberty view, shortest to longest            169.2 ps to  103.0 ps to
                                                       252.6 ps     152.6 ps
   ==================================================  ===========  ===========

The late arrivals carry the 5% derate of the constraints, and the Liberty
view carries none, which the parent adds with its own derate.

The port budgets count from the mean clock arrival at the block's registers
(interface description, Ports), that is from ``clk`` plus the mean
insertion delay. Clock the sequencer's output registers and the packer's
input registers at that time, or take the difference out of their budgets.
The Liberty views count from the ``clk`` pin and include the insertion delay.

Port timing
===========

In functional mode the stripe sequencer has 380 ps of the cycle on
``w_stream``, and every other port has 450 ps outside the block. The
constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input, 10 fF on each
``e_stream`` pin and 5 fF on each ``scan_out`` pin. Hold ``scan_en`` low in
functional mode. In scan shift every port has 2.0 ns outside the block.

.. table:: Port timing in functional mode, from the Liberty views of run S14
   :widths: 20 12 17 17 17 17

   ======================  ========  ============  ============  ============  ============
   Inputs                  Budget    Setup, SS     Margin, SS    Hold, FF      Margin, FF
                           outside   (ps)          (ps)          (ps)          (ps)
   ======================  ========  ============  ============  ============  ============
   ``w_stream[23:0]``      380 ps    -36.6         275.4         102.5         19.8
   ``rst_n``               450 ps    -33.9         202.7         100.3         22.0
   ``scan_en``             450 ps    101.8         67.0          94.1          28.2
   ``scan_in[7:0]``        450 ps    31.1          137.7         97.0          25.3
   ======================  ========  ============  ============  ============  ============

.. table:: Output timing in functional mode, from the Liberty views of run S14
   :widths: 20 12 17 17 17 17

   ======================  ========  ============  ============  ============  ============
   Outputs                 Budget    Clock to      Margin, SS    Clock to      Margin, FF
                           outside   output, max   (ps)          output, min   (ps)
                                     SS (ps)                     FF (ps)
   ======================  ========  ============  ============  ============  ============
   ``e_stream[23:0]``      450 ps    400.7         288.5         196.0         57.7
   ``scan_out[7:0]``       450 ps    467.3         221.9         216.0         77.7
   ======================  ========  ============  ============  ============  ============

The arcs count from the ``clk`` pin at 20 ps transitions, with 10 fF on each
``e_stream`` pin and 5 fF on each ``scan_out`` pin, and include the
insertion delay. The margins are what the budget leaves: the period less the
30 ps uncertainty, the budget outside and the arc, counted from the clock of
the reference register that the stand-alone SDC names (260.2 ps late at SS,
130.3 ps early at FF), and for hold the same against the 8 ps uncertainty.
The Liberty views carry no OCV derate, so sign-off's port slacks lie a few ps
below these margins. ``scan_en`` is held low in functional mode; its row
times the clock gates' test enable.

Latency and throughput
======================

A pair leaves the east port exactly 21 cycles after the pixel beat that
completes its window was on the west port. For the pair at output row ``r``
and columns ``c`` and ``c+1``, that beat is beat ``(c+6)/2`` of input row
``r+7`` (specification, Output region). The latency does not change with idle
cycles, packets or stripe boundaries, and the statement of work allows at
most 40 cycles.

The block takes one beat of two pixels in every cycle, 2.2 Gpixel/s at
1.1 GHz, and has no back-pressure. From input row 15 on, each input row of
512 beats gives one output row of 505 pairs (stripe columns 8 to 1017).

Bring-up
========

``rst_n`` is active low and synchronous to ``clk``. Hold it low for at least
one cycle with the clock running. Reset clears the stripe state, the
registers and the pipeline, and leaves both tables as they are. While
``rst_n`` is low no beat is taken, and from the second cycle after it falls
the east port carries zeros. After reset, pixel beats are dropped until a
frame flag.

After power-up, load the block with packets before the first stripe. The
formats are in the interface description, Packets.

.. table:: Loads after power-up
   :widths: 28 14 18 40

   ==============  ======  ===========  =============================================
   Load            Target  Beats        Takes effect
   ==============  ======  ===========  =============================================
   PDAF table      0       1 + 512      at once, word by word
   Kernel table    1       1 + 2,048    at once, entry by entry
   Registers       2       1 + 4        at the next frame flag
   ==============  ======  ===========  =============================================

The three loads may come in any order, 2,567 beats in all, and each header
ends the load before it. Every word that a stripe uses and the registers it
needs must be written before its frame flag. Between stripes, send packets
only after the last beat of a complete row. A packet inside a row ends the
stripe as an error. Table writes between stripes never reach the pairs of the
stripe before, and register writes apply from the next frame flag
(specification, Configuration).

After a reset alone, send the registers again, because reset returns them to
their defaults. The tables keep their contents.

Kernel tables
=============

Kernel entry ``e = 16o + 8h + q`` holds the weights for orientation ``o``,
coherence ``h`` and phase class ``q``. For each pixel of the pair, weights 0
to 13 must sum to 128 and weights 14 and 15 must be zero (specification,
Kernel selection).

The phase class is the pair's place in its 4x4 group, so one entry serves
four of the 32 pair positions of the 8x8 period, and the source colors around
those four differ. Weight ``t`` therefore multiplies a pixel at a different
offset at two or four of them. With phase class 0, for example, tap 0 of
pixel 0 is the output pixel itself at (0, 0) and (4, 4) but the pixel above it
at (0, 4) and (4, 0). An entry cannot give these positions weights of their
own, so its weights must suit every tap list that it meets.

The taps are the 14 nearest source pixels of the output color, nearest first
and ties in raster order. In 32 of the 64 lists the 14th tap lies in a ring
of pixels at one distance that the list does not hold whole, so the raster
order decides which of them are taps.

The table gives for each phase class ``q``, whose entries are ``8k + q`` for
``k`` = 0 to 15, and each pixel the positions that share one tap list, the offsets of taps 0 to 13 from the output pixel in rows down and
columns right, the last ring as the taps taken of the pixels at its squared
distance, and the pixels of that ring left out. A position is (``py mod 8``,
``px mod 8``) of the pair's pixel 0, and pixel 1 lies one column to its right.
``model/gen_taps.py --entries`` writes the table with the rule that writes the
RTL's tap table, and CI checks that the committed copy is current.

.. include:: kernel_taps.rst

Scan
====

.. table:: Scan
   :widths: 40 60

   ============================  =================================================
   Figure                        Value
   ============================  =================================================
   Chains                        8, from ``scan_in[n]`` to ``scan_out[n]``
   Flip-flops                    9,920, with 1,240 in each chain (run S13)
   Shift clock                   5,000 ps (200 MHz)
   ``scan_en``                   high in shift, low in functional mode
   ============================  =================================================

Every flip-flop is a scan flop with only an inverted output, so the data
inverts at every link, and a chain of odd length gives out its input
inverted. Each ``scan_out`` is gated by ``scan_en`` and stays at 0 in
functional mode. The clock gates pass the clock while ``scan_en`` is high.
The 57 spare flops stand on no chain, so scan does not test them.

Shifting cannot write the tables, because each SRAM's enable is held low while
``scan_en`` is high. Capture cycles can write them, and scan leaves every
register with test data. Before functional traffic after scan, set
``scan_en`` low, reset the block and load both tables and the registers as
after power-up.

Changes from release 1.1
========================

Release 1.2 takes the place of release 1.1 without a change to your floorplan.
The outline, every pin's position, shape and layer, the M9 supply pins and the
macros' places and orientations are those of 1.0 and 1.1, which the own check
``make own-footprint`` passed on the layout of run S13. The RTL is that of
1.1 (``TAPS`` 14, frozen at commit 3c2b4e8), so the ports, their formats, the
latency of 21 cycles and the kernel tables are unchanged. The layout adds
spare cells and repairs hold on the extraction that sign-off uses.

.. table:: Release 1.1 against release 1.2
   :widths: 40 30 30

   ============================================  ===============  ===============
   Figure                                        1.1 (run S10)    1.2 (run S13)
   ============================================  ===============  ===============
   Placed standard cells                         50,539           49,850
   Of them spare and tie cells                   none             684
   Standard-cell area                            7,698 um2        7,703 um2
   Hold buffers, of them on scan links           1,086, 16        135, 6
   Clock buffers                                 667              527
   SLVT share                                    13.4%            11.8%
   Setup slack at SS                             +40.4 ps         +53.8 ps
   Hold slack at FF, ``func`` and ``shift``      +7.7, +7.7 ps    +5.9, +6.3 ps
   Mean clock insertion at SS, FF                252.6, 146.5     241.9, 140.9
                                                 ps               ps
   Register clock spread at SS                   24.8 ps          31.8 ps
   Leakage at TT, SS, FF                         1.412, 2.125,    1.400, 2.077,
                                                 1.353 mW         1.347 mW
   Power at TT (estimate)                        70.2 mW          70.1 mW
   Static drop, VDD and VSS                      1.27%, 1.03%     1.27%, 1.09%
   ``w_stream`` setup margin at SS               287.2 ps         275.4 ps
   ``e_stream`` clock to output, max at SS       423.3 ps         400.7 ps
   ``scan_en`` hold margin at FF                 14.2 ps          28.2 ps
   ============================================  ===============  ===============

The LEF abstract of 1.2 is the same file as that of 1.1. Take every other
view anew, because the GDS, both netlists, the SPEF and the Liberty views
change with the cells and the routing, and the stand-alone SDC with the tree.

Spare cells
-----------

The netlists now hold 570 spare cells in 57 clusters and one tie pair
(``TIEHIx1``, ``TIELOx1``) in each cluster, 684 cells in all. Their instance
names start with ``spare_`` and the cluster's number (``spare_12_NAND2x1``),
and their tie nets are ``spare_<n>_high`` and ``spare_<n>_low``. Every spare
input is tied and no spare output is connected. A chip-level netlist or LVS
flow sees these cells, and a netlist check will report their outputs as
unloaded. The spares and ties
take 77.3 um2, 1.00% of the 7,703 um2 of standard cells, and are all LVT.
The kinds of cell and their placement are given in the specification, Spare
cells.

The 57 spare flops (``SDFHx1``) are ungated sinks of the clock tree, balanced
with the registers, so a fix that uses one changes no clock wiring. They stand
on no scan chain. A fix with the spares changes only the metal layers, and
the ECO procedure is described in doc/eco.rst.

Timing and clock
----------------

Release 1.1 repaired hold on the router's own extraction, to 12 ps on data
ends and 8 ps on scan links. Release 1.2 repairs every end to one aim of
6 ps on an extraction made as sign-off makes it, and needs far fewer hold
buffers. The worst hold end at FF is the enable (``ce_in``) of SRAM
``u_linebuf.u_lb3.u_ram`` in mode ``func``. On the 100 worst hold ends the
flow's timing agrees with sign-off's to 0.70 ps (``make hold-terms``).

The clock tree was built anew with the spare flops as sinks. The mean clock
insertion is 10.6 ps shorter at SS and 5.6 ps shorter at FF than in 1.1. If
you clocked the sequencer's output registers and the packer's input
registers to the mean arrival of 1.1, move them by these amounts or take the
difference out of their budgets. The stand-alone SDC of 1.2 already counts
from the new tree. The register clock spread at SS rose from 24.8 to 31.8 ps
inside the block (runs K1 to K3), and sign-off's clock checks pass with it.
In mode ``func`` the port registers are clocked within 9.5 ps of the mean
arrival at SS, against a bound of 45 ps (5% of the period).

Power and IR drop
-----------------

Leakage fell slightly at every corner. At TT the SLVT cells, 11.8% of the
cells against 13.4%, leak 14 uW less than in 1.1, which outweighs the 0.8 uW
of the spares. The static drop on VSS rose from 1.03% to 1.09%, so the
parent's grid must now drop at most 0.91% on VSS (6.4 mV) at the M9 pins,
against 0.97% for 1.1. The limit on VDD is unchanged.

Changes from release 1.0
========================

This section is kept from the guide of release 1.1 as history, and compares
release 1.0 with release 1.1.

Release 1.1 takes the place of release 1.0 without a change to your floorplan.
The outline, every pin's position, shape and layer, the M9 supply pins and the
macros' places and orientations are those of 1.0, which the own check
``make own-footprint`` holds against ``runs/footprint-1.0.txt``, written from
the layout of 1.0 (run S7). The ports, their formats and the latency of 21
cycles are unchanged.

.. table:: Release 1.0 against release 1.1
   :widths: 40 30 30

   ============================================  ==============  ==============
   Figure                                        1.0 (run S7)    1.1 (run S10)
   ============================================  ==============  ==============
   ``TAPS``, taps per output pixel               12              14
   Standard cells                                46,620          50,539
   Flip-flops                                    9,365           9,920
   Setup slack at SS, hold slack at FF           +29.8, +5.0 ps  +40.4, +7.7 ps
   Mean clock insertion at SS, FF                253.4, 146.9    252.6, 146.5
                                                 ps              ps
   ``w_stream`` setup margin at SS               271.1 ps        287.2 ps
   ``e_stream`` clock to output, max at SS       462.6 ps        423.3 ps
   ``scan_en`` hold margin at FF                 39.4 ps         14.2 ps
   Power at TT (estimate)                        69.4 mW         70.2 mW
   Static drop, VDD and VSS                      1.27%, 1.04%    1.27%, 1.03%
   ============================================  ==============  ==============

Take every view anew: the GDS, netlists, SPEF and Liberty views change with the
logic, and the stand-alone SDC with the tree. The LEF abstract keeps its pins
and outline, and only its obstructions follow the new routing.

Kernel tables written for 1.0 give exactly the same output on 1.1. They hold
weights 12 to 15 at zero, and the two extra taps of 1.1 are the 13th and 14th
nearest source pixels, so they add nothing. ``make table-compat``, which CI
runs, writes four cases (``flat``, ``texture``, ``pdaf`` and ``workload``)
with tables and expected outputs at 12 taps and runs the bench on the 14-tap
RTL, and every east beat matches. A table written for 1.1 must hold weights
14 and 15 at zero and weights 0 to 13 summing to 128 (specification, Kernel
selection and Taps). Such a table gives other output on 1.0, which ignores
weights 12 and 13, unless these are zero as well.
