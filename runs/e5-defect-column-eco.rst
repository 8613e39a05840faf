=====================================================================
E5 to E8: the DEFECT register in metal on the layout of release 1.4
=====================================================================

Runs E5, E6 and E7 made the change of release 1.5 (``eco/defect_column.patch``: the register
``DEFECT`` at index 4 and its column match joined to the S3 flags) on the base layout that
``make layout`` rebuilt byte for byte as run S20's (``make base-identity``). Each ran
``make eco-map`` and ``make eco-final`` at 8 threads: E5 at commit b12870f, E6 and E7 in a
clone with that base layout copied in, at commits 92d94ee and 7613782. E5 also ran most of
both ECO sign-offs before it was stopped; E6 ran ``equiv`` and ``frozen`` alone; E7 ran the
own checks, and run S22 signed it off. E8 split the write enable's loads after S22.

Mapping
-------

The patched netlist changes four registers (``u_linebuf.s4_even_flag[1:0]`` and
``s4_odd_flag[1:0]``, whose next state is now the routed one ORed with the match) and adds
eleven (``u_config.defect_enable`` and ``defect_column[9:0]``). The mapper's search by orders
(finding D3) was replaced first: ``make eco-map`` took 2 min 7 s in E5 and 3 min in E7, for 64
to 66 gates and 11 flops.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - E5
     - E6
     - E7
   * - Gates of the patch before the remap
     - 30
     - 31
     - 31
   * - Spares taken (flops, gates), clusters
     - 76 (11, 65), 18
     - 77 (11, 66), 18
     - 77 (11, 66), 20
   * - Nets rerouted, router markers
     - 133, 0
     - not counted, 0
     - 137, 0
   * - Worst setup at SS into the new registers (flow, 800 ps)
     - +96.2 ps
     - +5.4 ps
     - +46.7 ps
   * - Worst setup into the four flag registers
     - +135.2 ps
     - +146.6 ps
     - +158.6 ps
   * - Worst hold at FF into the 15 registers
     - +40.5 ps
     - +41.8 ps
     - +41.7 ps
   * - Reach of the complete clusters left, logic cells beyond 30 um
     - 85.0 um, 7,565
     - 79.2 um, 7,130
     - 88.6 um, 10,463

E7 took 18 NAND2, 14 OAI21, 11 flops, 10 INVx4, 8 NOR2, 8 XOR2, 4 INVx2, 2 AOI21 and 2 BUFx4
from clusters 1 to 8, 17, 18, 35, 36, 42, 48 and 52 to 57, and leaves 38 complete clusters:
40 NAND2, 44 OAI21, 47 flops, 50 XOR2, 50 NOR2 and more of the other kinds. The patch spans
132.3 by 111.8 um, from the input register at the west edge to the flag registers beside
``u_lb5``. Its longest path runs from ``u_config``'s address register through the write
decode and a spare ``BUFx4``, which drives the eleven register muxes, to
``defect_column[2]``.

E5: a cut that differs only while a write is on
-----------------------------------------------

E5's sign-off failed ``equiv`` on all eleven new registers, and its gate-level bench failed
case ``defects`` on the final netlist from every start::

   FAIL  equiv        5 of 6 items passed
           fail registers: 11 of 11780 registers' next states differ from the synthesised netlist
   FAIL  gatesim      23 of 24 items passed
           fail final/case=defects: fails from seed1, seed2, seed3, ones: BENCH FAIL

The cone search had cut the registers' hold term at a routed net whose signature over 16,384
random states matched, although it differs while a write to index 4 is on, which needs a
dozen register bits at once and came up in none of them. A simulation of both netlists with
further draws found the state (address 4, header of target 2, a data beat) in which the
patched register held its value instead of taking the data. The mapper's own check of 4,096
more random states had passed. Since E6 every cut whose cone and the new net's cone have at
most 20 start points is checked in every state of them and refused where they differ (38
routed nets were refused), and ``eco-map`` checks each patched end the same way: 11 of the 15
ends in E6 and E7, and it fails E5's patch on all eleven new registers. E6's ``equiv`` then
passed (6 of 6 items).

E5's sign-off also failed ``parasitics`` on 44 nets, all on the eleven renamed flops::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 44 of 59160 loaded nets have no or partial parasitics (unrouted or open?)

The database keeps every register's name with its bus index escaped
(``u_ingress.s1_beat\[15\]$_DFF_P_``), and the rename had written
``u_config.defect_column[8]$_SDFFE_PP0P_``, which reads back as another instance. The route
step now escapes the name as the database does.

E6: the write path
------------------

With the write enable correct, it drives the eleven register muxes, and E6's worst new path
had 5.4 ps at SS, below the change's bar of +10 ps::

   u_config.address[3]/QN            103.4   361.2
   _059115_/Y (INVxp33)               88.8   450.1
   rebuffer3302/Y (INVxp67)           99.6   549.6
   spare_36_NAND2x1/Y                106.2   655.9
   ...
   spare_35_BUFx4/Y (11 loads)        56.6   807.9
   spare_53_NAND2x1/Y                145.0   952.9
   u_config.defect_column[6]/D               971.1   slack 5.4

The mapper had tapped the address bit behind two weak inverters of the routed logic, 190 ps
for two stages, because its wire model counts only the wire from a tap to the new loads. It
now charges each tapped net 40 um for every gate between it and its registers, about one x1
stage of delay, and E7 took the register outputs: its worst new path has +46.7 ps in the
flow's report, and every path into the flag registers more than +158 ps.

E7: own checks
--------------

``make eco-own-checks`` on E7: OWN CHECKS PASS, 8 of 8. The scan shift went through all
11,799 flops in eight chains of 1,474 and 1,475, the eleven new registers among them on the
spare flops that they took. The spare check counted 580 spares and 116 ties, 77 of the
spares taken by the change, 38 of 58 clusters complete, and listed the 10,463 logic cells
beyond 30 um of a complete cluster as the capacity left.

.. image:: e7_eco.png
   :alt: The changed layout of E7: 137 rerouted nets and 77 spare cells over the dimmed layout of 1.4

*The changed layout of E7 (``make eco-picture``): the 137 rerouted nets in red and the 77
spare cells in use in blue over the dimmed layout of release 1.4.*

S22 and E8: the slew of the write enable
----------------------------------------

Run S22 signed off E7's layout in that clone with both ECO configurations and ``--record``
(its rows were not committed). Each ended in SIGNOFF FAIL with 28 checks passed and one
failed, ``electrical``: the bench (12 runs), the gate-level bench on both netlists, coverage,
mutants, ``equiv``, ``rtl``, ``frozen``, DRC, LVS, IR drop and the goals all passed::

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 11 pins over; worst spare_6_OAI21x1/A2 0.4031 ns (at most 0.32)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        15 of 15 items passed

The eleven muxes of ``DEFECT`` take the write enable and its inverse, each from one spare
``BUFx4`` that drove its eleven loads over about 250 um. The mapper now splits the loads of a
spare buffer whose wire tree would pass 90 um into groups by place, each behind a spare
buffer near it, the first buffer driving them. Run E8 (commit 2e6cf9b) split the two nets
into five and four groups, for 86 spares (11 flops, 75 gates) from the same 20 clusters and
146 nets rerouted with no marker. Its worst new path has +87.4 ps in the flow's report
(E7: +46.7 ps), since the muxes now see a sharp edge, and sign-off's ``electrical``,
``parasitics``, ``equiv`` and ``frozen`` pass at 800 ps::

   PASS  electrical   19 of 19 items passed
           slew/func/SS: 0 pins over; worst spare_6_OAI21x1/A1 0.3148 ns (at most 0.32)

The worst slew left, 0.315 ns at SS, is on a payload bit that the input register at the west
edge drives to a mux about 150 um away (``u_ingress.s1_beat[0]``), within 5 ps of the limit.

Not run
-------

E5's sign-offs were stopped after about 35 minutes, before ``drc``, ``mutants``, ``ir``,
``power``, ``goals`` and ``record``. E6's ``rtl`` check was stopped before it ended. E6 ran no
timing at sign-off, E7 only through S22, and E8 only ``electrical``, ``parasitics``,
``equiv`` and ``frozen`` at 800 ps; run S23 signs off E8's layout in full. The flow's timing here is the router's extraction at 800 ps,
not sign-off's.
