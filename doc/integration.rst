==============================
Sundial-RMSC integration guide
==============================

``rmsc`` is a flat ASAP7 hard macro that turns the Tetra2 stripes from the
stripe sequencer into Bayer pixels for the packer. It has one clock, ``clk``,
and one layout for two speed grades, 1.1 GHz (909 ps) and 1.25 GHz
(800 ps). It takes two pixels in every cycle on the west edge and
gives out two Bayer pixels per cycle on the east edge, 23 cycles after the
beat that completes their window. It holds ten SRAM macros and computes 14
taps per output pixel. The function is in the specification and the beat,
packet and register formats in the interface description.

The current release is 2.0, a compact derivative of 248.40 x 124.20 um with
the function of release 1.5. The next section gives what a chip that placed a
1.x release must change to take it. The sections after it describe the 1.x
releases and say so in their first lines. Latency and throughput, Bring-up
and Kernel tables describe the function, which release 2.0 keeps.

Release 1.5 adds the register ``DEFECT`` (see Defective column) as a
metal-only change on the layout of release 1.4: every cell, the clock tree,
the pins and the footprint are those of 1.4, and only the wiring of 86 spare
cells and 146 nets differs. It holds 54,565 placed standard cells, of which
696 are spare and tie cells kept for late fixes. Its figures come from run
S23, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit ff862d8, which rebuilt the base layout of 1.4 byte for byte, made the
change, signed it off at both grades in modes ``func``, ``shift`` and
``capture``, ran the project's own checks on it and wrote its hand-off views.
Run S24 signed the same layout off with the release bars at both grades.
Where a figure of 1.4 is unchanged, it comes from run S20, the sign-off of
release 1.4. Releases 1.0 to 1.4 fit the same footprint, and the last
sections list what changed.

Release 2.0
===========

Release 2.0 fits a slot of at most 31,000 um2. It is a base-layer respin of
the function of release 1.5, with the RTL frozen at commit 04331e3, so the
``DEFECT`` register stands in the base layers and no spare cell is in use. It
keeps the ports, their bit order and their edges, the beat, packet and
register formats, the ten SRAMs, the 14 taps, the latency of 23 cycles, both
speed grades and the modes ``func``, ``shift`` and ``capture``. It is signed
off with ``signoff/rmsc_compact.toml`` (909 ps) and
``signoff/rmsc_compact_1250mhz.toml`` (800 ps), whose limits are those of each
grade with the slot as a ceiling on the die area.

Release 2.0 is not a drop-in for 1.x. Its outline, pin places and macro places
are new, so a chip that placed a 1.x release must place 2.0 afresh. The
figures of 2.0 in this table follow from the floorplan settings
(specification, Floorplan and clocking), and the footprint of run S26 agrees
with them. Those of 1.x come from runs S10 and S20.

.. table:: Footprint of release 2.0 against releases 1.0 to 1.5
   :widths: 40 30 30

   ==================================  ======================  ======================
   Figure                              1.0 to 1.5              2.0
   ==================================  ======================  ======================
   Die, width by height                272.16 x 136.08 um      248.40 x 124.20 um
   Die area                            37,035.5 um2            30,851.3 um2
   Core (1.08 um inset)                270.00 x 133.92 um      246.24 x 122.04 um
   Stream pin pitch                    1.35 um                 1.08 um
   Stream pins centred at              y = 68.04 um            y = 62.10 um
   M9 straps of each net               25                      23
   First M9 strap                      x = 6.48 um             x = 2.70 um
   Space from ``u_pdaf`` to ``u_lb0``  16.2 um, with rows      2.16 um, no row
   ==================================  ======================  ======================

A chip that placed a 1.x release must change the following:

* Slot. Reserve 248.40 x 124.20 um in place of 272.16 x 136.08 um. Place the
  block in R0, so that ``w_stream`` faces the stripe sequencer on the west and
  ``e_stream`` the packer on the east. MX, MY and R180 stay legal, and a turn
  by 90 degrees does not, because it would turn the SRAMs' fins.
* Stream pins. The 24 pins of each stream stand 1.08 um apart on M4, bit 0
  lowest, centred at y = 62.10 um on the west and east edges. The
  sequencer's and the packer's wires to them must move to the new pitch and
  height.
* South-edge pins. ``clk``, ``rst_n``, ``scan_en`` and the eight pairs of
  ``scan_in[n]`` and ``scan_out[n]`` stay on M5 on the south edge, at new
  positions. ``clk`` stands at the middle of the edge.
* Supply pins. The M9 straps end in the block's supply pins at the north and
  south edges, 1.6 um wide, every 10.8 um for each net with the nets 5.4 um
  apart, as in 1.x. The pattern is now centred in the core, so the straps lie
  at new positions and there are 23 of each net.
* Power grid connection. Feed the M9 straps from the parent's grid at the
  north edge, the south edge or both, at the new positions, and share out
  the 2% IR-drop limit again against the block's own drop of 2.0, because the
  two drops add.
* Timing views. The netlist, clock tree and parasitics are new, so take every
  view of ``make handoff`` anew, the LEF abstract included, and time the ports
  and the clock insertion again from the views of 2.0.
* Scan. The chains are stitched anew on the new placement, so test patterns
  need the chain lengths and order of the netlist of 2.0.
* Spare cells. No spare is in use in 2.0, so a netlist check sees 500 idle
  spares in 50 clusters, with 100 ties (run S26), in place of the 494 idle
  spares of 1.5.

``runs/footprint-2.0.txt`` records the outline of 2.0, every pin with its
shapes and layer, and the macro places. ``scripts/footprint.py`` wrote it
from the DEF of run S25, and ``make own-footprint`` holds every later layout
of 2.0 to it, as ``runs/footprint-1.0.txt`` held releases 1.0 to 1.5.

The pin table, port timing and power of 2.0 below come from run S26, the
sign-off of the release layout.

Pins of release 2.0
-------------------

The stream pins keep their layer, their bit order and their place at
mid-height, at the pitch of 1.08 um. ``clk`` stands at the middle of the
south edge, with ``rst_n`` and ``scan_en`` beside it, and each
``scan_in[n]`` beside its ``scan_out[n]``. The tables are generated from the
routed DEF of run S26 by ``make pin-table``, and doc/pins-2.0.rst is the
committed copy.

.. include:: pins-2.0.rst

Port timing of release 2.0
--------------------------

The port budgets, drivers and loads are those of 1.x (see Port timing). The
table gives the margins that the Liberty views of run S26 leave against the
budgets, from ``port_timing.txt`` of ``make handoff``, at 800 ps in mode
``func`` and at the 5,000 ps test clock in mode ``capture``. Every setup and
clock-to-output margin is 109 ps larger at 909 ps, and the hold margins are
the same.

.. table:: Port margins of release 2.0 at 800 ps (run S26)
   :widths: 12 10 22 10 10 10 13 13

   ============  =======  ====================  ======  =======  =======  ==========  ==========
   Ports         Mode     Timing                Budget  SS (ps)  FF (ps)  Margin SS   Margin FF
                                                (ps)                      (ps)        (ps)
   ============  =======  ====================  ======  =======  =======  ==========  ==========
   ``w_stream``  func     Setup                 380     -32.7    -43.5    172.5       278.0
   ``w_stream``  func     Hold                  0       131.1    98.6     77.8        28.9
   ``e_stream``  func     Clock to output, max  450     451.7    263.6    118.5       211.9
   ``e_stream``  func     Clock to output, min  0       331.0    203.3    106.1       59.8
   ``scan_in``   func     Setup                 450     -22.8    -35.6    92.6        200.2
   ``scan_in``   func     Hold                  0       171.2    103.2    37.7        24.3
   ``scan_en``   capture  Setup                 2000    451.4    280.4    2268.4      2534.1
   ``scan_en``   capture  Hold                  0       164.3    112.5    44.6        15.0
   ``rst_n``     func     Setup                 450     -29.4    -36.5    99.2        201.0
   ``rst_n``     func     Hold                  0       158.5    107.6    50.3        19.9
   ``scan_out``  func     Clock to output, max  450     472.8    273.5    97.4        201.9
   ``scan_out``  func     Clock to output, min  0       377.3    222.8    152.4       79.3
   ============  =======  ====================  ======  =======  =======  ==========  ==========

The budgets count from the clock of the reference register that the
stand-alone SDCs name, 250.2 ps late at SS and 135.5 ps early at FF, where
1.x had 255.6 ps and 138.3 ps, so a parent that balanced its clock to 1.x
must move its port budgets by the difference. These margins leave out the clock driver and the derates that the
parent applies, so they are no slacks.

The read-backs of the views against sign-off (``make handoff-compare``) gave
the table below, in ps, with each view's slack less sign-off's in
parentheses. No view reads more than sign-off, and the netlist with its SPEF
reads it to 0.01 ps. The padded models read up to 23 ps less on ``e_stream``
setup at SS, on the safe side.

.. table:: Worst port slacks of the views against sign-off (run S26)
   :widths: 8 7 6 8 14 15 8 13 13

   ========  =======  ======  ========  ===============  ===============  ========  =============  =============
   Grade     Mode     Corner  Setup,    Setup,           Setup,           Hold,     Hold,          Hold,
                              sign-off  netlist          model            sign-off  netlist        model
   ========  =======  ======  ========  ===============  ===============  ========  =============  =============
   1.25 GHz  func     SS      82.23     82.22 (-0.01)    59.22 (-23.01)   22.59     22.59 (0.00)   21.89 (-0.70)
   1.25 GHz  func     FF      194.22    194.21 (-0.01)   183.05 (-11.17)  16.68     16.68 (0.00)   16.00 (-0.68)
   1.1 GHz   func     SS      191.22    191.22 (0.00)    168.22 (-23.00)  22.59     22.59 (0.00)   21.89 (-0.70)
   1.1 GHz   func     FF      303.22    303.21 (-0.01)   292.05 (-11.17)  16.68     16.68 (0.00)   16.00 (-0.68)
   both      shift    SS      2699.41   2699.41 (0.00)   2698.17 (-1.24)  22.59     22.59 (0.00)   21.89 (-0.70)
   both      shift    FF      2828.28   2828.28 (0.00)   2827.30 (-0.98)  16.68     16.68 (0.00)   16.00 (-0.68)
   both      capture  SS      838.36    838.35 (0.00)    837.88 (-0.48)   22.59     22.59 (0.00)   21.89 (-0.70)
   both      capture  FF      890.94    890.94 (0.00)    890.60 (-0.34)   9.54      9.54 (0.00)    9.15 (-0.39)
   ========  =======  ======  ========  ===============  ===============  ========  =============  =============

Power of release 2.0
--------------------

The grid keeps the layers and pitch of 1.x, with rails on M1 and M2 and
straps on M5 to M9. The M9 straps, which are the supply pins, are centred in
the core, 23 of each net. Sign-off analysed the static drop at 0.70 V with
every M9 pin an ideal supply and the SRAMs at the specification's assumed
power, and estimated power at TT on the workload case.

.. table:: Power and static IR drop of release 2.0 (run S26)
   :widths: 40 30 30

   ==================================  ====================  ====================
   Figure                              1.1 GHz (909 ps)      1.25 GHz (800 ps)
   ==================================  ====================  ====================
   Power at TT on the workload         73.7 mW               83.6 mW
   Of it in the SRAMs                  47.9 mW               54.3 mW
   Of it in the clock network          5.1 mW                5.8 mW
   Leakage at TT                       1.42 mW               1.42 mW
   Static IR drop, VDD                 1.13% (7.91 mV)       1.28% (8.97 mV)
   Static IR drop, VSS                 0.88% (6.19 mV)       1.00% (7.02 mV)
   Left to the parent's grid, VDD      0.87%                 0.72%
   Left to the parent's grid, VSS      1.12%                 1.00%
   ==================================  ====================  ====================

The worst drop of both rails lies on ``u_pdaf`` at the west edge, at
(9.44, 36.2) um.
The 1.x figures were 83.0 mW and 73.2 mW at the same periods, with a drop
of 1.44% and 1.17% at 800 ps (run S20).

Speed grades
============

This section applies to releases 1.3 to 1.5. For release 2.0 see Release
2.0.

You choose the grade by the clock that you deliver. Both grades use the same
GDS, LEF, netlists, SPEF and Liberty views, and only the functional
constraints differ.

.. table:: Speed grades of release 1.4 (run S20)
   :widths: 34 33 33

   ==============================  ============================  ============================
   Figure                          1.1 GHz                       1.25 GHz
   ==============================  ============================  ============================
   ``clk`` period, mode ``func``   909 ps                        800 ps
   Scan shift and capture period   5,000 ps                      5,000 ps
   Sign-off configuration          signoff/rmsc.toml             signoff/rmsc_1250mhz.toml
   Sign-off verdict                SIGNOFF PASS, 28 checks       SIGNOFF PASS, 28 checks
   Functional constraints          rmsc_func1100_slow.sdc,       rmsc_func1250_slow.sdc,
                                   rmsc_func1100_fast.sdc        rmsc_func1250_fast.sdc
   Pixel rate at 2 pixels/clock    2.20 Gpixel/s                 2.50 Gpixel/s
   Latency                         23 cycles, 20.9 ns            23 cycles, 18.4 ns
   Setup slack at SS               +152.2 ps                     +43.2 ps
   Hold slack at FF, three modes   +6.0 ps                       +6.0 ps
   Power at TT (estimate)          73.2 mW                       83.0 mW
   Static drop, VDD and VSS        1.27%, 1.03%                  1.44%, 1.17%
   ==============================  ============================  ============================

Each sign-off run held the same layout to its grade's period and limits and
passed 28 checks. Five checks had nothing to judge (``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults``), and ``record`` wrote the figures
without comparing them. The power and IR-drop figures of each grade come from
the bench's workload run at that grade's period.

Hand-off views
==============

The figures of this section are those of releases 1.3 to 1.5. For release
2.0 see Release 2.0.

``make handoff`` writes the views of the routed layout to
``build/rmsc/handoff/``.

.. table:: Hand-off views in ``build/rmsc/handoff/``
   :widths: 22 42 36

   ===========================  ==============================================  ================================================
   View                         File                                            Use
   ===========================  ==============================================  ================================================
   Layout                       rmsc.gds                                        GDS of the block, for the chip's GDS and DRC
   Abstract                     rmsc.lef                                        LEF with the outline, pins and obstructions
   Timing model, slow           rmsc_slow.lib                                   Liberty at SS, both grades
   Timing model, fast           rmsc_fast.lib                                   Liberty at FF, both grades
   Netlist                      rmsc.v                                          logic and spare cells, for simulation and timing
   Netlist with physical cells  rmsc_physical.v                                 with taps and fill, for LVS
   Parasitics                   rmsc_slow.spef, rmsc_fast.spef                  SPEF at SS and at FF
   Constraints, 1.25 GHz        rmsc_func1250_slow.sdc, rmsc_func1250_fast.sdc  SDC of mode ``func`` at 800 ps, SS and FF
   Constraints, 1.1 GHz         rmsc_func1100_slow.sdc, rmsc_func1100_fast.sdc  SDC of mode ``func`` at 909 ps, SS and FF
   Constraints, scan shift      rmsc_shift_slow.sdc, rmsc_shift_fast.sdc        SDC of mode ``shift`` at SS and FF, both grades
   Constraints, scan capture    rmsc_capture_slow.sdc, rmsc_capture_fast.sdc    SDC of mode ``capture`` at SS and FF, both grades
   Slice script                 slices.tcl, floorplan_geometry.tcl              the script that places the bit-sliced registers
   Slice sites                  slice_sites.tsv                                 the site of every bit-sliced register
   Port timing                  port_timing.txt                                 the port timing at 800 ps, as below
   ===========================  ==============================================  ================================================

Each SDC stands alone, so you can read it without the project's scripts. Its
port budgets are written as numbers against the built tree, counted from the
clock of the register that lies nearest the mean arrival at that corner, so
there is one file for each corner. It names the same register as sign-off,
because it is written in the same timer. The two functional SDCs of a corner
differ only in the period. Mode ``capture`` leaves ``scan_en`` free, so that
its paths into the scan flops, the clock gates, the SRAM enables and the
``scan_out`` gates are timed at the 5,000 ps tester clock.

Mode ``shift`` holds ``scan_en`` at 1, and that reaches the test enable
(``SE``) of all 70 clock gates. With ``SE`` held at 1, OpenSTA passes no
rising edge through the kit's ``ICGx1_ASAP7_75t_L``. Its Liberty view gives
the falling arc from ``CLK`` to ``GCLK`` the condition ``ENA + !ENA * SE``,
and wherever such a condition holds, OpenSTA drops the arcs that have none,
the rising one among them. Every register behind a gate is then left
untimed. The shift SDCs therefore hold the 70 ``SE`` pins at 0 by name, right
after the line that holds ``scan_en``. With ``ENA`` unknown the gates then
pass the clock, as they do in the layout, and the timer warns once for each
pin (STA-1521). Do the same if you time the block flat in a mode that holds
``scan_en`` at 1. Sign-off reads a copy of the kit's view without that
condition.

``make handoff`` reads every view back: the LEF and Liberty in OpenROAD, each
netlist linked against them, the SPEF and every SDC on the netlist, each
timing model in a parent that holds the block alone, under every SDC of its
corner, and the GDS in KLayout. A read fails if its SDC leaves any end
unconstrained or any register unclocked. The read-backs report their worst
port slacks, and ``make handoff-compare`` holds them against sign-off's (see
below).

The Liberty views were written from the 1.25 GHz functional constraints with
``scan_en`` free, and without a driving cell, which the model would otherwise
count into every arc. Their arcs do not depend on the period, so they serve
both grades, and your own constraints set the period. A model starts the
clock tree from an ideal ramp at the ``clk`` pin. Behind the
``BUFx4_ASAP7_75t_L`` that the SDCs put on ``clk``, the clock then reached the
first tree buffer about 2 ps later than in flat timing, and the input setup
slacks read 2.4 ps (SS) and 2.3 ps (FF) too high. Each model is therefore
padded. Its setup and hold checks on inputs, its clock-to-output arcs and its
arcs from inputs to outputs each take, setup and hold apart, the most that
the model's worst path of that kind read above the netlist's under any mode.
The table gives the pads of run H2, and ``work/pad_slow.log`` and
``work/pad_fast.log`` give those of your run.

.. table:: Pads of the timing models (run H2)
   :widths: 5 16 7 15 7 15 7

   =====  ================  =======  ===============  =======  ===============  =======
   Model  Checks on inputs           Clock to output           Input to output
          setup             hold     setup            hold     setup            hold
   =====  ================  =======  ===============  =======  ===============  =======
   SS     2.40 ps           0        0                2.42 ps  0                2.18 ps
   FF     2.30 ps           0.20 ps  0                2.16 ps  0                2.80 ps
   =====  ================  =======  ===============  =======  ===============  =======

The pads leave each kind of path in every mode within 0.14 ps of the
netlist or below it. An early arc shrinks by 95% of its pad, since the
constraints derate it by 0.95.

The SPEF views are extracted as sign-off extracts the layout, and the block's
hold was repaired on the same extraction, so internal slacks that you read
with these views agree with sign-off's. On the 100 worst hold ends at FF the
flow's timing agrees with sign-off's to 0.07 ps (run S20, ``make
hold-terms``).

The SRAMs are the kit's ``fakeram`` macros, whose Liberty views exist only at
the typical corner. The block's constraints derate their delays by 10% both
ways, and every timing or power figure that involves an SRAM is an estimate.

Views against sign-off
----------------------

``make handoff-compare SIGNOFF_DIRS="1250=DIR 1100=DIR"`` holds the worst
port setup and hold slacks of the read-backs against sign-off's, for each
grade, mode and corner. A port path starts at an input or ends at an output,
and, as in sign-off's report, each end counts with its worst path. Sign-off's
figures are read from its run folders: the output items of ``report.json``
and the input ends of ``timing/MODE/CORNER/sta.tsv``, which must agree with
the items. Name several folders for one grade where one run lacks a mode, and
the first that times the mode serves it. Every folder must have signed off
the DEF that the views were written from. A view may read at most 1 ps more
slack than sign-off, and any number of ps less. ``make signoff`` runs the
comparison on its own sign-off runs.

The table gives run S23 on the changed layout of release 1.5, in ps, with
each view's slack less sign-off's in parentheses. Both grades' sign-off runs
give the same figures in the scan modes. Runs S21 on the layout of 1.4 and
H2 on that of 1.3 gave the same picture (runs/h2-handoff-views.rst).

.. table:: Worst port slacks of the views against sign-off (run S23)
   :widths: 8 7 6 8 14 15 8 13 13

   ========  =======  ======  ========  ===============  ===============  ========  =============  =============
   Grade     Mode     Corner  Setup,    Setup,           Setup,           Hold,     Hold,          Hold,
                              sign-off  netlist          model            sign-off  netlist        model
   ========  =======  ======  ========  ===============  ===============  ========  =============  =============
   1.25 GHz  func     SS      91.93     91.93 (0.00)     90.94 (-0.99)    37.54     37.53 (-0.01)  35.86 (-1.68)
   1.25 GHz  func     FF      197.33    197.33 (0.00)    195.94 (-1.39)   18.17     18.17 (0.00)   16.19 (-1.98)
   1.1 GHz   func     SS      200.93    200.93 (0.00)    199.94 (-0.99)   37.54     37.53 (-0.01)  35.86 (-1.68)
   1.1 GHz   func     FF      306.33    306.33 (0.00)    304.94 (-1.39)   18.17     18.17 (0.00)   16.19 (-1.98)
   both      shift    SS      2741.93   2741.93 (0.00)   2740.94 (-0.99)  37.54     37.53 (-0.01)  35.86 (-1.68)
   both      shift    FF      2845.37   2845.36 (-0.01)  2843.06 (-2.31)  18.17     18.17 (0.00)   16.19 (-1.98)
   both      capture  SS      840.30    840.30 (0.00)    839.93 (-0.37)   13.94     13.94 (0.00)   12.34 (-1.60)
   both      capture  FF      891.10    891.10 (0.00)    890.93 (-0.17)   10.22     10.22 (0.00)   8.38 (-1.84)
   ========  =======  ======  ========  ===============  ===============  ========  =============  =============

The worst setup port is ``rst_n`` in modes ``func`` and ``shift`` (at FF in
shift, a scan chain's last flop to ``scan_out[1]``) and ``scan_en`` to
``scan_out`` in mode ``capture``. The worst hold port is ``scan_in[6]`` at
SS, ``w_stream[8]`` at FF, and ``scan_en`` into the scan flops' ``SE`` in
mode ``capture``. The netlist with SPEF and SDC reads sign-off's slacks to
0.01 ps, so time the block flat where the margin is thin. The padded models
lie up to 2.3 ps below sign-off, on the safe side. Release 1.3's views read
hold in mode ``shift`` at FF as +8.5 ps where sign-off reads +6.2 ps,
because they left every register behind a clock gate untimed (see above).

Outline and placement
=====================

This section applies to releases 1.0 to 1.5. For release 2.0 see Release
2.0.

The block is a rectangle of 272.160 x 136.080 um (37,035.5 um2, run S20),
long side west to east. Its core is inset by 1.08 um on every side. Place it in R0, so
that ``w_stream`` faces the stripe sequencer on the west and ``e_stream`` the
packer on the east. MX, MY and R180 are also legal, but a turn by 90 degrees
is not, because it would turn the SRAMs' fins (specification, Floorplan and
clocking, Macros).

.. figure:: floorplan.png
   :width: 100%

   Floorplan of the routed block of release 1.4 (run S20), from ``make
   floorplan-picture``. It keeps the outline, pins and macro places of 1.0.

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
the layout of run S10, and the footprint check of run S20 found all 69 pins
as they were in release 1.0.

.. include:: pins.rst

Power
=====

This section applies to releases 1.4 and 1.5. For release 2.0 see Power of
release 2.0.

The block's grid has rails on M1 and M2 and straps on M5 to M9, each layer
joined only to its neighbours (``scripts/pdn.tcl``). Its supply pins are the
M9 straps, 1.6 um wide, which run north to south across the block every
10.8 um for each net, with VDD and VSS alternating every 5.4 um. The M8
straps run west to east and end inside the core. Feed the M9 straps from the
parent's grid at the north edge, the south edge or both, at the positions in
the table of supply pins.

The block's own static drop was analysed at 0.70 V, with every M9 pin an
ideal supply and the SRAMs at the specification's assumed power for the
grade. The specification allows 2% per rail for the whole chain from the
supply, and the parent's drop up to the block's pins adds to the block's own,
so the parent's grid may drop at most the rest.

.. table:: Static IR drop per rail (run S20)
   :widths: 22 26 26 26

   ======  ====================  ====================  ==============================
   Rail    1.1 GHz, block        1.25 GHz, block       Left to the parent's grid
   ======  ====================  ====================  ==============================
   VDD     1.27% (8.87 mV)       1.44% (10.05 mV)      0.73% (5.1 mV) at 1.1 GHz,
                                                       0.56% (3.9 mV) at 1.25 GHz
   VSS     1.03% (7.18 mV)       1.17% (8.16 mV)       0.97% (6.8 mV) at 1.1 GHz,
                                                       0.83% (5.8 mV) at 1.25 GHz
   ======  ====================  ====================  ==============================

If the chip may run the block at 1.25 GHz, design the parent's grid to the
limits of that grade.

.. table:: Power on the bench's workload run, TT corner (estimate, run S20)
   :widths: 40 18 18 24

   ==========================================  ==========  ==========  ==============================
   Part                                        1.1 GHz     1.25 GHz    Source
                                               (909 ps)    (800 ps)
   ==========================================  ==========  ==========  ==============================
   Registers                                   12.89 mW    14.64 mW    sign-off power report
   Logic                                       7.68 mW     8.72 mW     sign-off power report
   Clock tree                                  4.77 mW     5.42 mW     sign-off power report
   SRAMs at the specification's figures        16.30 mW    18.59 mW    7 x 2.0, 2 x 1.0, 1 x 0.3 mW,
                                                                       or 7 x 2.28, 2 x 1.14,
                                                                       1 x 0.35 mW
   Added by the SRAMs' typical models          31.54 mW    35.66 mW    sign-off power report
   SRAMs together                              47.84 mW    54.25 mW    sign-off power report
   Total                                       73.18 mW    83.02 mW    sign-off power report
   ==========================================  ==========  ==========  ==============================

The 1.25 GHz grade's SRAM figures are those of the 1.1 GHz grade scaled by
1250/1100 and rounded up (specification, Speed grades). The workload takes
about the same energy at both grades, so the power scales with the clock. Every figure of this table is an estimate, because the SRAM part
uses the specification's assumed figures on top of models that exist only at
the typical corner.

Leakage is 1.43 mW at TT at both grades (run S20), of which the SRAMs'
typical models gave 1.29 mW in release 1.3 (run S17).

In release 1.3 the 672 spare and tie cells drew 0.078 mW at 1.1 GHz and
0.089 mW at 1.25 GHz, 0.11% of the total at either grade, nearly all of it
in the clock pins of the 56 spare flops, and leaked 0.75 uW at TT (sums over
the instances named ``spare_*`` in sign-off's power of each instance, run
S17). Release 1.4 has 696 of them and was not measured so.

Clock
=====

This section applies to releases 1.4 and 1.5. For release 2.0 see Release
2.0.

Deliver one clock at ``clk``, with a period of 909 ps (1.1 GHz) or 800 ps
(1.25 GHz) in functional mode and 5,000 ps (200 MHz) in scan shift. The block
was closed with a clock uncertainty of 30 ps for setup and 8 ps for hold, and
5% OCV at both corners. Your clock's jitter must fit within those
uncertainties. The constraints drive ``clk``, like every input, from a
``BUFx4_ASAP7_75t_L``, so the transition at the pin must be no slower than
that cell gives into the pin's load, 47 ps at SS and 23 ps at FF (run S17,
the same pin and driver in 1.4).

Inside the block, one tree of SLVT buffers runs from ``clk`` to every register,
spare flop and clock gate, with 32 pads in front of its earliest leaves, 7
after the tree and 25 after routing, that keep the registers within 22 ps of
each other. Each SRAM is clocked 58 to 74 ps at SS (35 to 48 ps at FF) ahead
of the mean of the registers (run S20, flow's clock report), as the
specification plans (Floorplan and clocking, Clock tree). The tree is the same
at both grades.

.. table:: Clock insertion delay from ``clk`` to the registers (run S20)
   :widths: 52 24 24

   ==================================================  ===========  ===========
   Figure                                              SS           FF
   ==================================================  ===========  ===========
   Mean, midway between early and late arrival         238.9 ps     148.5 ps
   (sign-off)
   Late arrival, earliest to latest register           247.0 ps to  150.3 ps to
   (flow's clock report)                               268.9 ps     169.3 ps
   In the Liberty view, shortest to longest            226.9 ps to  141.6 ps to
                                                       309.2 ps     190.5 ps
   ==================================================  ===========  ===========

The late arrivals carry the 5% derate of the constraints, and the Liberty
view carries none, which the parent adds with its own derate. The latest
register is clocked 21.9 ps after the earliest at SS (flow's clock report),
within the 26.2 ps that release 1.0 held. Sign-off's own clock skew figure
(``clock_skew_ns``) is 22.6 ps. The tree's own power at TT on the workload is
5.42 mW at 800 ps and 4.77 mW at 909 ps (sign-off's ``clock_power_mw``).

The port budgets count from the mean clock arrival at the block's registers
(interface description, Ports), that is from ``clk`` plus the mean
insertion delay. Clock the sequencer's output registers and the packer's
input registers at that time, or take the difference out of their budgets.
The Liberty views count from the ``clk`` pin and include the insertion delay.

The port skew is the largest distance, over every mode and the SS, TT and FF
corners, between the clock arrival at a register on a port path and the mean
register clock arrival (sign-off's ``port_skew_ns``). It is 14.6 ps at both
grades (run S20), set in mode ``capture`` at SS by
``u_config.g_chunk[2].chunk_data[0]``, 14.6 ps after the mean: in capture
``scan_en`` reaches every register, so every register is on a port path. In
mode ``func`` it is 7.9 ps. Sign-off bounds it to 5% of the period in mode
``func`` (45.5 ps at 909 ps, 40.0 ps at 800 ps) and to 250 ps in modes
``shift`` and ``capture``.

Port timing
===========

This section applies to releases 1.4 and 1.5. For release 2.0 see Port
timing of release 2.0.

In functional mode the stripe sequencer has 380 ps of the cycle on
``w_stream``, and every other port has 450 ps outside the block, at both
grades. The constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input,
10 fF on each ``e_stream`` pin and 5 fF on each ``scan_out`` pin. In scan
shift and capture every port has 2.0 ns outside the block.

.. table:: Input timing in functional mode, from the Liberty views of run S23
   :widths: 18 10 12 14 14 12 12

   ====================  ========  ========  ===========  ===========  ========  ========
   Inputs                Budget    Setup,    Margin, SS,  Margin, SS,  Hold,     Margin,
                         outside   SS (ps)   800 ps (ps)  909 ps (ps)  FF (ps)   FF (ps)
   ====================  ========  ========  ===========  ===========  ========  ========
   ``w_stream[23:0]``    380 ps    -26.4     160.7        269.7        108.8     21.5
   ``rst_n``             450 ps    -26.2     90.5         199.5        104.1     26.2
   ``scan_in[7:0]``      450 ps    -50.5     114.9        223.9        100.9     29.4
   ====================  ========  ========  ===========  ===========  ========  ========

.. table:: Input timing of ``scan_en`` in mode ``capture``, from the Liberty views of run S23
   :widths: 18 10 12 14 14 12 12

   ====================  ========  ========  ===========  ===========  ========  ========
   Input                 Budget    Setup,    Margin, SS,  Margin, FF,  Hold,     Margin,
                         outside   SS (ps)   5,000 ps     5,000 ps     FF (ps)   FF (ps)
                                             (ps)         (ps)
   ====================  ========  ========  ===========  ===========  ========  ========
   ``scan_en``           2.0 ns    452.9     2,261.5      2,516.0      112.4     17.9
   ====================  ========  ========  ===========  ===========  ========  ========

.. table:: Output timing in functional mode, from the Liberty views of run S23
   :widths: 18 10 12 14 14 12 12

   ====================  ========  ========  ===========  ===========  ========  ========
   Outputs               Budget    Clock to  Margin, SS,  Margin, SS,  Clock to  Margin,
                         outside   output,   800 ps (ps)  909 ps (ps)  output,   FF (ps)
                                   max SS                              min FF
                                   (ps)                                (ps)
   ====================  ========  ========  ===========  ===========  ========  ========
   ``e_stream[23:0]``    450 ps    394.8     180.8        289.8        203.5     57.2
   ``scan_out[7:0]``     450 ps    424.8     150.8        259.8        209.6     63.3
   ====================  ========  ========  ===========  ===========  ========  ========

The arcs count from the ``clk`` pin at 20 ps transitions, with 10 fF on each
``e_stream`` pin and 5 fF on each ``scan_out`` pin, and include the insertion
delay. The margins are what the budget leaves: the period less the 30 ps
uncertainty, the budget outside and the arc, counted from the clock of the
reference register that the stand-alone SDC names (255.6 ps late at SS,
138.3 ps early at FF), and for hold the same against the 8 ps uncertainty.
``port_timing.txt`` gives them at 800 ps, and those of ``scan_en`` at the
5,000 ps test clock of mode ``capture``. The SDCs of the two grades share
the reference register, so every setup and clock-to-output margin is 109 ps
larger at 909 ps and the hold margins are the same. These margins leave out
the driver on ``clk`` and the OCV derates that your constraints apply to the
model's arcs, so they are no slacks. In run S21 on the layout of 1.4,
sign-off's port slacks differed from them by up to 39 ps, most on
``e_stream`` setup at SS, where sign-off read 142.2 ps against a margin of
181.3 ps. For slacks, read the models under the
stand-alone SDCs, as ``make handoff`` does (see Views against sign-off).

``scan_en`` is held by case analysis in modes ``func`` and ``shift``, so it
has no functional margin. Its row counts against the budgets of mode
``capture``, which times its changes on the 5,000 ps test clock with 2.0 ns
outside the block, from the same reference register. At its worst end
sign-off reads +2,276.8 ps at SS and +2,523.3 ps at FF (run S21), 15.9 and
7.0 ps more than these margins, because of the driver on ``clk``. Its setup
arc does not fit one functional cycle after a 450 ps budget, so change it
only under the test clock (see Scan).

Latency and throughput
======================

A pair leaves the east port exactly 23 cycles after the pixel beat that
completes its window was on the west port, which is 20.9 ns at 909 ps and
18.4 ns at 800 ps. For the pair at output row ``r`` and columns ``c`` and
``c+1``, that beat is beat ``(c+6)/2`` of input row ``r+7`` (specification,
Output region). The latency does not change with idle cycles, packets or
stripe boundaries, and the statement of work allows at most 40 cycles. The
bench measured 23 cycles in every run at both grades (run S20).

The block takes one beat of two pixels in every cycle, 2.2 Gpixel/s at
1.1 GHz and 2.5 Gpixel/s at 1.25 GHz, and has no back-pressure. From input
row 15 on, each input row of 512 beats gives one output row of 505 pairs
(stripe columns 8 to 1017).

Bring-up
========

``rst_n`` is active low and synchronous to ``clk``. Hold it low for at least
one cycle with the clock running. Reset clears the stripe state, the
registers and the pipeline, and leaves both tables as they are. While
``rst_n`` is low no beat is taken, the pairs in flight are lost, and from the
second cycle after it falls the east port carries zeros. After reset, pixel
beats are dropped until a frame flag.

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
   ``DEFECT``      2       1 + 1        at once (release 1.5; index 4)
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

Defective column
----------------

From release 1.5 you can name one stripe column whose pixels are defective,
by writing ``DEFECT`` at register index 4 (interface description, Registers):
bit 15 enables it and bits 9 to 0 give the stripe column, 0 to 1023. The block
then flags every pixel of that column in every row, as it flags a PDAF pixel,
and the patch replaces each by the mean of its group's unflagged pixels. A
column of the 14 that two stripes share is a column of both, so name it in
both stripes' coordinates.

``DEFECT`` has no shadow copy. A write takes effect at once, and since every
packet ends the active stripe, it applies from the next frame flag like the
other registers, even when the packet follows the last pixel beat of a stripe
at once. Write it with the other registers before each stripe whose defect
differs from the last one's, and write 0 to turn it off. Reset clears it.

Because the flagged column's bins drop out of the structure tensor, an edge
that runs along the defective column loses its orientation over the 7 pairs
around it, which are then interpolated as a flat area (specification, section
Defective column). Columns 0 to 7 and 1018 to 1023 lie outside the output
region, and columns 0 and 1 reach no output pair at all.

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

The figures of this section are those of releases 1.4 and 1.5. For release
2.0 see Release 2.0.

.. table:: Scan
   :widths: 40 60

   ============================  ===================================================
   Figure                        Value
   ============================  ===================================================
   Chains                        8, from ``scan_in[n]`` to ``scan_out[n]``
   Flip-flops                    11,799, the 58 spare flops among them, with 1,474
                                 or 1,475 in each chain (runs S20 and S23)
   Shift and capture clock       5,000 ps (200 MHz) at both grades
   ``scan_en``                   high in shift, low in functional mode, free in
                                 capture
   ============================  ===================================================

Every flip-flop is a scan flop with only an inverted output, so the data
inverts at every link, and a chain of odd length gives out its input
inverted. Each ``scan_out`` is gated by ``scan_en`` and stays at 0 in
functional mode. The clock gates pass the clock while ``scan_en`` is high.
The spare flops stand on the chains like every other flop, so scan tests an
idle spare flop as a shift stage, and a register that a metal-only ECO puts
on a spare flop keeps its chain link and is scan-tested with the rest.

Sign-off times three modes at both grades: ``func`` with ``scan_en`` held low
at the grade's period, ``shift`` with ``scan_en`` held high on the 5,000 ps
test clock, and ``capture`` on the same clock with ``scan_en`` free, which
times every path from ``scan_en`` at SS and FF. In shift and capture every
port has 2.0 ns outside the block. For the chip this means:

* hold ``scan_en`` low in functional operation;
* change it only under the test clock, no later than 2.0 ns after a rising
  edge of ``clk``, and no earlier than the edge itself, since its hold is
  checked against the same edge;
* run stuck-at capture on the 200 MHz test clock.

For at-speed tests the block supports launch-on-capture only. Shift on the
test clock, set ``scan_en`` low and leave it settled for at least one
test-clock cycle, which mode ``capture`` times, and then give the launch and
the capture pulse at the grade's period. With ``scan_en`` low the paths
between the two pulses are the functional paths, and mode ``func`` times them
at SS and FF. The ports are timed in ``func`` against their functional
budgets only, so mask the ``e_stream`` outputs and hold the ``w_stream``
inputs steady over the two pulses unless the chip meets those budgets in
test. Launch-on-shift is not supported, because it needs ``scan_en`` to fall
within one functional cycle after the last shift pulse, and the block times
``scan_en`` over four functional cycles in the layout and over 5,000 ps in
mode ``capture``.

The timing models give ``scan_en`` a setup arc of 452.9 ps at SS and
294.9 ps at FF (run S21), the time that it needs before a clock edge. The
layout gives ``scan_en`` four functional cycles, 2,750 ps after its 450 ps
outside, because a single cycle at 800 ps would leave it about 64 ps. Its
buffer tree, 552 cells in up to 14 levels, is therefore built for slew and
load alone. The worst end is the chip enable of the line-buffer SRAM
``u_linebuf.u_lb5.u_ram``, which its wrapper holds low while ``scan_en`` is
high. At SS the path takes 416 ps through 11 buffers and inverters and 146 ps
through the ``NOR2xp33_ASAP7_75t_L`` at the SRAM pin, and the SRAM clock
arrives early, as the clock plan leads the SRAMs (see Clock). The arc was
101.8 ps in release 1.2, whose layout timed ``scan_en`` in one 909 ps cycle,
and 294.9 ps in release 1.3, the first with four cycles. In release 1.4 the
SLVT tree clocks that SRAM 78.5 ps earlier at SS, and an earlier clock adds as
much to the arc. The rest of the rise lies in the untimed data path (run K7).
The arc is the real cost of the four cycles and not a fault of the model,
whose arc matches the netlist's to 0.1 ps before padding. It leaves mode
``capture`` 2.28 ns of setup slack at SS, and it rules out any change of
``scan_en`` within a functional cycle.

Shifting cannot write the tables, because each SRAM's enable is held low while
``scan_en`` is high. Capture cycles can write them, and scan leaves every
register with test data. Before functional traffic after scan, set
``scan_en`` low, reset the block and load both tables and the registers as
after power-up.

Spare cells
===========

This section applies to releases 1.4 and 1.5. For release 2.0 see Release
2.0.

The netlists hold 580 spare cells in 58 clusters and one tie pair
(``TIEHIx1``, ``TIELOx1``) in each cluster, 696 cells in all (run S20). Their
instance names start with ``spare_`` and the cluster's number
(``spare_12_NAND2x1``), and their tie nets are ``spare_<n>_high`` and
``spare_<n>_low``. Every spare gate input is tied and no spare gate output is
connected. A chip-level netlist or LVS flow sees these cells, and a netlist
check will report their outputs as unloaded. The spares and ties take
78.6 um2, 0.91% of the 8,619 um2 of standard cells, and are all LVT. In the
base layers of release 1.4 every logic cell lies within 28.1 um of a complete
cluster. The kinds of cell and
their placement are given in the specification, Spare cells.

The 58 spare flops (``SDFHx1``) are ungated sinks of the clock tree, balanced
with the registers, so a fix that uses one changes no clock wiring. Each
stands on a scan chain: ``SE`` on ``scan_en``, ``SI`` and ``QN`` links of its
chain, ``D`` tied low. A fix with the spares changes only the metal layers,
and the ECO procedure is described in doc/eco.rst.

In release 1.5 the ``DEFECT`` change takes 86 of the spares, the eleven flops
renamed after the registers that they hold (``u_config.defect_enable``,
``u_config.defect_column[9:0]``), so your netlist check sees 494 idle spares
and 38 complete clusters. The other cells' names are unchanged.

Changes from release 1.4
========================

Release 1.5 takes the place of release 1.4 without a change to your
floorplan or your chip-level netlist beyond the block's own: every cell
stands where it stood in 1.4, with the same name except the eleven spare
flops that now hold ``DEFECT``, and the outline, pins, supply pins, macros
and clock tree are those of 1.4 (sign-off's ``[frozen]`` table and
``make own-footprint`` on the layout of run S23). What changes for you:

* Function. Register index 4 is ``DEFECT`` (see Defective column). A
  sequencer that never writes index 4 gets the output of release 1.4 on
  every stripe. One that wrote 0xFFFF there for no reason, as the case
  ``packets`` of 1.4 does, now flags column 1023, which lies outside the
  output region.
* Wiring. 146 nets are routed anew, so the hand-off views, SPEF and GDS are
  new, and their port timing moves by at most 4.9 ps of setup at the ports (see the table
  below).
* Scan. The chains keep their lengths and order, the eleven new registers
  on the spare flops that they took, so your patterns need only the new
  function's expected values.

.. table:: Release 1.4 against release 1.5
   :widths: 40 30 30

   ============================================  ===================  ===================
   Figure                                        1.4 (run S20)        1.5 (run S23)
   ============================================  ===================  ===================
   Setup slack at SS, 800 ps and 909 ps          +43.2, +152.2 ps     +43.2, +152.2 ps
   Hold slack at FF, ``func``, ``shift``,        +6.0, +6.0, +6.0 ps  +6.0, +6.0, +6.0 ps
   ``capture``
   Paths through the new logic, setup at SS      no such path         +87.6, +41.8 ps
   at 800 ps, hold at FF
   Mean clock insertion at SS, FF                238.9, 148.5 ps      239.0, 148.5 ps
   Port skew (``port_skew_ns``)                  14.6 ps              14.6 ps
   Worst port setup slack at SS, 800 ps          +96.87 ps (S21)      +91.93 ps
   Placed standard cells, spares in use          54,565, none         54,565, 86
   Flip-flops on the scan chains                 11,799               11,799
   SLVT share, leakage at TT                     14.9%, 1.43 mW       14.9%, 1.43 mW
   Power at TT, 800 ps and 909 ps (estimate)     83.0, 73.2 mW        83.0, 73.2 mW
   ============================================  ===================  ===================

Changes from release 1.3
========================

Release 1.4 takes the place of release 1.3 without a change to your
floorplan: the outline, every pin, the M9 supply pins and the macros' places
are those of release 1.0 (``make own-footprint`` on the layout of run S20).
The function, the ports, the latency of 23 cycles and the kernel tables are
unchanged, and the RTL is that of 1.3 under new names for the ports between
units, proven equal to it. What changes for you:

* Scan timing. Sign-off has a third mode, ``capture``, and the hand-off views
  carry its SDCs (``rmsc_capture_slow.sdc``, ``rmsc_capture_fast.sdc``).
  ``scan_en`` must be held low in functional operation and changed only under
  the 200 MHz test clock, no later than 2.0 ns after its edge. Its setup arc
  in the timing models rose from 294.9 to 452.9 ps at SS (see Scan).
* Scan chains. The 58 spare flops stand on the chains, which now hold 11,799
  flops, 1,474 or 1,475 each. Your test patterns need the new chain lengths
  and order, from the netlist.
* Clock insertion. The tree is built of SLVT buffers, and the mean register
  insertion at SS is 238.9 ps (1.3: 314.8 ps), at FF 148.5 ps. A parent that
  balanced its tree to 1.3's insertion must take the difference. The port
  budgets count from the built tree, so the hand-off SDCs and Liberty views
  carry it.
* Hand-off views. The shift views time every register behind a clock gate,
  and every SDC names sign-off's reference register. The Liberty models are
  padded so that no port slack that they give lies above sign-off's (see
  Views against sign-off).

.. table:: Release 1.3 against release 1.4
   :widths: 40 30 30

   ============================================  ===================  ===================
   Figure                                        1.3 (run S17)        1.4 (run S20)
   ============================================  ===================  ===================
   Setup slack at SS, 800 ps and 909 ps          +37.8, +146.8 ps     +43.2, +152.2 ps
   Hold slack at FF, ``func``, ``shift``,        +6.2, +6.2 ps, no    +6.0, +6.0, +6.0 ps
   ``capture``                                   capture mode
   Mean clock insertion at SS, FF                314.8, 186.5 ps      238.9, 148.5 ps
   Register clock spread at SS                   22.6 ps              21.9 ps
   Port skew (``port_skew_ns``)                  12.0 ps              14.6 ps
   Clock buffers                                 591                  584, of them 32 pads
   Placed standard cells                         54,097               54,565
   Of them spare and tie cells                   672                  696
   Flip-flops on the scan chains                 11,741               11,799
   SLVT share, leakage at TT                     12.9%, 1.41 mW       14.9%, 1.43 mW
   Power at TT, 800 ps and 909 ps (estimate)     82.8, 73.0 mW        83.0, 73.2 mW
   ============================================  ===================  ===================

Changes from release 1.2
========================

Release 1.3 takes the place of release 1.2 without a change to your floorplan.
The outline, every pin's position, shape and layer, the M9 supply pins and the
macros' places and orientations are those of release 1.0, which the own check
``make own-footprint`` passed on the layout of run S17. The LEF abstract is
the same file as that of 1.2 (runs S14 and S17). The RTL adds three pipeline
stages for the 1.25 GHz grade (frozen at commit b984873), so the latency
rises from 21 to 23 cycles. The ports, the beat and packet formats, the
registers and the tap rule (``TAPS`` 14) are unchanged, so kernel tables
written for 1.2 serve 1.3.

.. table:: Release 1.2 against release 1.3
   :widths: 34 22 22 22

   ========================================  ================  ================  ================
   Figure                                    1.2 at 909 ps     1.3 at 909 ps     1.3 at 800 ps
                                             (runs S13, S14)   (run S17)         (run S17)
   ========================================  ================  ================  ================
   Latency                                   21 cycles,        23 cycles,        23 cycles,
                                             19.1 ns           20.9 ns           18.4 ns
   Flip-flops                                9,920             11,741            11,741
   Placed standard cells                     49,850            54,097            54,097
   Of them spare and tie cells               684               672               672
   Standard-cell area                        7,703 um2         8,582 um2         8,582 um2
   Hold buffers, of them on scan links       135, 6            176, 12           176, 12
   Clock buffers                             527               591               591
   SLVT share                                11.8%             12.9%             12.9%
   Setup slack at SS                         +53.8 ps          +146.8 ps         +37.8 ps
   Hold slack at FF, ``func`` and ``shift``  +5.9, +6.3 ps     +6.2, +6.2 ps     +6.2, +6.2 ps
   Mean clock insertion at SS, FF            241.9, 140.9 ps   314.8, 186.5 ps   314.8, 186.5 ps
   Register clock spread at SS               31.8 ps           22.6 ps           22.6 ps
   Port skew (``port_skew_ns``)              20.9 ps           12.0 ps           12.0 ps
   Leakage at TT, SS, FF                     1.400, 2.077,     1.406, 2.157,     1.406, 2.157,
                                             1.347 mW          1.353 mW          1.353 mW
   Power at TT (estimate)                    70.1 mW           73.0 mW           82.8 mW
   Static drop, VDD and VSS                  1.27%, 1.09%      1.27%, 1.05%      1.44%, 1.20%
   ``w_stream`` setup margin at SS           275.4 ps          260.7 ps          151.7 ps
   ``e_stream`` clock to output, max at SS   400.7 ps          468.4 ps          468.4 ps
   ``scan_en`` hold margin at FF             28.2 ps           7.1 ps            7.1 ps
   ========================================  ================  ================  ================

The hold buffers count from ``make hold-report`` and the spread from the
flow's clock report (``make clock-report``). The Liberty and port figures of
1.2 are those of the views of run S14.

Take every view anew except the LEF abstract. The GDS, both netlists, the
SPEF and the Liberty views change with the logic, and the stand-alone SDCs
with the tree. The functional SDC of 1.2 (``rmsc_func_slow.sdc``,
``rmsc_func_fast.sdc``) is replaced by one pair for each grade.

Latency
-------

Every pair now leaves two cycles later than in 1.2. If your design counts
cycles from a west beat to its east pair, add two. A pair is now lost if
``rst_n`` is low in any of the 22 cycles from its completing beat on, against
20 in 1.2, because more pairs are in flight (specification, Reset).

Clock and port timing
---------------------

The clock tree was built anew on the larger netlist, and its mean insertion
is 72.9 ps longer at SS and 45.6 ps longer at FF than in 1.2. If you clocked
the sequencer's output registers and the packer's input registers to the
mean arrival of 1.2, move them later by these amounts or take the difference
out of their budgets. The stand-alone SDCs of 1.3 already count from the new
tree. The load on ``clk`` rose from 8.0 to 12.4 fF, and the transition at the
pin from 34 to 47 ps at SS.

The clock-to-output arcs of the Liberty views grew with the insertion delay,
by 67.7 ps on ``e_stream``. Counted from the mean arrival, the setup margins
at 909 ps fell by 14.7 ps on ``w_stream`` and rose on ``e_stream``, ``rst_n``,
``scan_in`` and ``scan_out``. The hold margins at FF moved by at most 5.0 ps,
except on ``scan_en``, which fell from 28.2 to 7.1 ps. The layout now times
``scan_en`` as a path of four cycles, and its setup arc at SS rose from 101.8
to 294.9 ps, so read Port timing before you time it at the functional period.

The register clock spread at SS fell from 31.8 ps to 22.6 ps, within the
26.2 ps that release 1.0 held. The port skew that sign-off reports is 12.0 ps
at both grades, against 20.9 ps in release 1.2 (runs S13 and S14) under the
same definition (see Clock), where it was set in mode ``shift``. The 9.5 ps
that the guide of release 1.2 gave was the figure of mode ``func`` at SS
alone.

The layout repairs hold to the same aim of 6 ps, on the extraction that
sign-off uses, and the worst hold end at FF (+6.2 ps) is the register to
register path ``u_window.s7_tap_pixel[11]`` to ``u_window.s8_tap_pixel[11]``.
The hold buffers rose from 135 to 176, mostly on register to register paths
(5 to 36) and on ``w_stream`` (80 to 91). The SLVT share rose from 11.8% to
12.9%, well within the 28% of the specification, and the kernel table's
cells have the largest share (35.3%, ``make unit-report``).

Power and IR drop
-----------------

At 909 ps the block draws 73.0 mW on the workload against 70.1 mW, most of it
in the added registers and their clock, and leaks 1.406 mW at TT against
1.400 mW. The static drop on VSS fell from 1.09% to 1.05%, and that on VDD is
unchanged. At 800 ps the block draws 82.8 mW and drops 1.44% on VDD and
1.20% on VSS, so a parent grid that met the limits of 1.2 must be checked
again against those of the 1.25 GHz grade (see Power).

Spare cells
-----------

The spares keep their kinds, names and ties. The new placement holds 56
clusters in place of 57, 672 cells against 684, and every logic cell lies
within 28.2 um of a complete cluster, against 26.8 um in 1.2.

Changes from releases 1.0 and 1.1
=================================

Release 1.1 raised the taps per output pixel from 12 to 14, and release 1.2
added the spare cells and repaired hold on the extraction that sign-off
uses. Both kept the footprint of 1.0 and the latency of 21 cycles.

Kernel tables written for 1.0 give exactly the same output on 1.1 and later
releases. They hold weights 12 to 15 at zero, and the two extra taps of 1.1
are the 13th and 14th nearest source pixels, so they add nothing. ``make
table-compat``, which CI runs, writes four cases (``flat``, ``texture``,
``pdaf`` and ``workload``) with tables and expected outputs at 12 taps and
runs the bench on the 14-tap RTL, and every east beat matches. A table written
for 1.1 or later must hold weights 14 and 15 at zero and weights 0 to 13
summing to 128 (specification, Kernel selection and Taps). Such a table gives
other output on 1.0, which ignores weights 12 and 13, unless these are zero
as well.
