================================================
R2: routed layout, chains end on reset registers
================================================

This run is R1 with each scan chain ending on the register that reset clears nearest to the
chain's last flop (``scripts/scan_stitch.tcl``), so that ``scan_out`` is known after reset in
functional mode. It ran ``make layout`` from the placement to the GDS on eight threads in
about six minutes.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - Result
   * - Placement
     - 47,209 cells, 20,719 um2 (57%), 13.5% SLVT; worst setup +52.5 ps at SS
       (``u_window.s6_group_count[0]``), ideal clock
   * - Clock tree
     - 557 buffers (LVT, ``BUFx4`` to ``BUFx12``), latency 247 to 272 ps and skew 24.6 ps at
       SS on placement wires; SRAM clocks 25 to 59 ps ahead of their launching registers
   * - Repair after the tree
     - 3,764 hold buffers; setup -12.3 ps (TNS -22.2 ps) at SS, hold +5.1 ps at FF
   * - Global route and repair
     - no overflow (323 gcell edges over the 25% reserve, all with free tracks); 2,174 more
       hold buffers; setup +12.1 ps at SS, hold +7.6 ps at FF
   * - Detailed route
     - 0 markers, 521,696 um of wire on M2 to M7, none on M1, M8 or M9
   * - Final report, extracted, each corner
     - SS: setup +14.5 ps, hold +15.5 ps; FF: setup +170.4 ps, hold +5.3 ps; no TNS;
       21,335 um2 (59%)

M6 over the SRAM row, from the global route's guides against the 1,118 tracks that the
supply vias leave free over each SRAM (design review R9):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - Nets across on M6
     - Share of free tracks
   * - ``u_lb0``, ``u_lb1``, ``u_lb2``
     - 177, 250, 234
     - 16%, 22%, 21%
   * - ``u_lb3``, ``u_lb4``, ``u_lb5``
     - 322, 339, 396
     - 29%, 30%, 35%
   * - ``u_cs``
     - 616
     - 55%

Routed database
===============

.. image:: r2_routed.png
   :width: 600

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (``make clock-report`` on ``6_final.odb``)
     - Value
   * - Placed cells without fill, decap and tap
     - 53,816
   * - Hold buffers
     - 5,973
   * - Clock buffers, clock gates
     - 567 (10 of them before the SRAMs), 68
   * - Insertion delay at SS, FF
     - 255 to 295 ps (mean 273), 140 to 176 ps (mean 157)
   * - Skew at the registers, late, at SS and FF
     - 39.6 ps, 36.5 ps
   * - SRAM clocks ahead of the register mean at SS, FF
     - 42 to 78 ps, 21 to 49 ps

The own checks (``make own-checks``) pass on this database: scan shift through all eight
chains, the four-state reset check of RTL and netlist, 10.9% SLVT, all 4,944 sliced registers
on their sites, and the outline with 53,816 cells (+7.6% on the plan). Paths through the SRAMs
are estimates, since their timing views are typical only.

``signoff run signoff/rmsc.toml --only slack,electrical,clocks --out build/signoff/layout -j 8``
passed all three (36, 13 and 10 items) with a setup slack of 25.3 ps and a hold slack of
4.8 ps; its verdict is SIGNOFF PARTIAL, because the other checks were not run.
