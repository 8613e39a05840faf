=======================================================
F1 to F3: floorplan trials of the compact derivative
=======================================================

Release 2.0 fits the block into a slot of 31,000 um2: die 248.40 x 124.20 um, core
246.24 x 122.04 um, against 272.16 x 136.08 um for release 1.x. The row of 1.4 is kept from
the west edge: ``u_pdaf`` stands a halo's width (2.16 um) west of ``u_lb0`` with no row
between them, the line buffers keep their 10.8 um channels, and ``u_cs`` ends the row at
x = 171.56 um. That leaves 75.8 um east of ``u_cs``, of which the kernel tables take 33.25 um
in the north-east and south-east corners. The slice bands span the 40.3 um of rows between
``u_cs`` and the tables (x 172.69 to 212.98 um).

At the slice fill of 1.x (half of each row) the bands would take 19 rows each, 123.1 um
against a core of 122.04 um, so the slice script would stop (design review C4). The widest
band of every stage sums to 272 registers of 1.35 um, and the rows per band are that width
over the fill times the span, rounded up. Three settings were judged at placement and global
route, all on commit f0228b9's scripts with the RTL of 04331e3, ``make grt`` (F1 with 8
threads, F2 and F3 with 6; the chosen F2 gave the same global route again at 8 threads in the
full layout).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - F1
     - F2 (chosen)
     - F3
   * - ``SLICE_FILL``, ``SLICE_GROUP``, ``PLACE_DENSITY``
     - 0.7, 4, 0.60
     - 0.6, 2, 0.60
     - 0.6, 2, 0.55
   * - Slice bands (rows a band, height)
     - 14, 90.7 um
     - 16, 103.7 um
     - 16, 103.7 um
   * - Spares (cells, clusters)
     - 540, 54
     - 500, 50
     - 550, 55
   * - Placed worst setup at SS, 800 ps
     - -2.3 ps
     - -24.7 ps
     - -39.4 ps
   * - Global-route overflow (all layers, M6)
     - 736, 430
     - 290, 203
     - 532, 412
   * - M6 tracks over ``u_cs`` in use
     - 64.9%
     - 61.1%
     - 62.6%
   * - Setup at SS, hold at FF after global route
     - +48.7, +5.8 ps
     - +39.0, +6.2 ps
     - +37.2, +6.3 ps
   * - Fullest region (the slice bands)
     - 80.2%
     - 77.4%
     - 75.5%

Release 1.4 (run S23, the rebuild of S20) had an overflow of 312 at global route, 46.0% of
the M6 tracks over ``u_cs`` in use, +35.2 ps of setup and +6.4 ps of hold.

The first F1 run spread the registers evenly at 70%, which leaves 0.4 um between them. The
spare script then found no room for a cluster beside ``u_cs`` ("no room for cluster 49 near
172.692 um"), and no logic cell wider than an inverter fits there either. ``SLICE_GROUP``
now stands that many columns side by side, so the gaps between groups are 1.6 um (F1) or
1.8 um (F2) wide.

Cause and choice
----------------

F1's overflow lies at x 160 to 180 um, on horizontal edges from y 0 to 80 um. There the
line-buffer read data, which crosses the SRAM row on M6 alone, and the M4 pins of ``u_cs``
come down into the west end of the bands, where stage S5 fills 77% of the rows. F2 gives the
bands two more rows each, so the same wires cross 14% more band height with fewer cells in
the way. Its overflow fell to 290, below that of 1.4, at the cost of 22 ps of placed slack
that repair took back after the tree. F3 lowered the target density to spread the logic. The
bands fell by 2 points, but the logic moved onto the crossing and the overflow rose to 532.
F2 was chosen and routed (run S25).

Density by region of F2 after placement (``scripts/report_density.py``)::

   west                            0.0 to   18.9    0.0 to  124.2      1742       507    29.1%
   channel 0                      36.7 to   47.5   18.9 to  105.1       737       385    52.2%
   channel 1                      80.9 to   91.7   18.9 to  105.1       737       396    53.7%
   channel 2                     125.2 to  136.0   18.9 to  105.1       737       420    57.0%
   north strip                    18.9 to  172.6  105.1 to  124.2      2740      1362    49.7%
   south strip                    18.9 to  172.6    0.0 to   18.9      2740      1446    52.8%
   east, north of the bands      172.6 to  213.0  113.4 to  124.2       392       212    54.2%
   east, bands                   172.6 to  213.0   10.3 to  113.4      4156      3218    77.4%
   east, south of the bands      172.6 to  213.0    0.0 to   10.3       370       209    56.4%
   between the tables            213.0 to  248.4    0.0 to  124.2       881       458    52.1%
   all rows                                                         15233      8613    56.5%

Every region is at most 57% full except the bands, whose fixed registers alone take 48% of
their rows. The bands stay above the aim of about 70% in all three trials (design review
C2). The classifier fills the north strip and the window's patch logic the south strip, as in
1.4, and the west column beside the ingress stays mostly free.

The worst placed paths at SS at 800 ps all run from the kernel-table entry to the
interpolator's products, which sit at the far side of the bands::

   F1   -2.2 ps  u_ktable.s17_entry[92]  -> u_interp.s18_product[0][11][14]
   F2  -24.7 ps  u_ktable.s17_entry[90]  -> u_interp.s18_product[0][11][17]
   F3  -39.4 ps  u_ktable.s17_entry[226] -> u_interp.s18_product[1][12][15]

Pictures of the placed trials, cells coloured by unit: F1 (``f1_placed.png``), F2
(``f2_placed.png``) and F3 (``f3_placed.png``).

.. image:: f1_placed.png

.. image:: f2_placed.png

.. image:: f3_placed.png

Not judged: other places for the kernel tables. Their pins span their whole west edge, as
those of ``u_cs`` do, so a table beside ``u_cs`` would block its pins. A table in the strips
along the SRAM row does not fit (46.8 um against 19 um), and any table east of ``u_cs`` takes
33.25 um of the band span at mid-height.
