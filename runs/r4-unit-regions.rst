=================================================
R4: where the classifier and the patch are placed
=================================================

The floorplan picture of release 1.0 (run S7, ``r4_s7_units.png`` below) showed most of
``u_tensor``'s cells north-west, above ``u_lb0`` to ``u_lb2``, about 150 um from ``u_cs`` and
further from the kernel tables, and most of ``u_window``'s cells in the band south of the
SRAM row. The picture colours a gate without a unit name by the units of its neighbours, so
the first question was whether the colouring misled.

.. image:: r4_s7_units.png
   :width: 600

What the netlist shows
----------------------

``make unit-report`` (``scripts/report_units.py``) follows each register group of the two
units through its logic to the registers, SRAMs and ports that feed and take it. On the S7
layout (``TAPS`` 12) the north-west cells are the classifier, ``u_tensor`` stages 10 to 13:
488 registers and 4,693 cells with the logic of their input cones, centred at x = 87.8 um.
The colouring does not mislead. Both ends of the classifier lie east, and the stages in
between pull only on each other::

    u_tensor.s10_t [25] at N2
      from u_tensor.s9_sxx at M4/S4; u_tensor.s9_syy at M4/S4
    u_tensor.s13_coherence [1] at N1
      to   u_ktable.s14_entry at N3
    u_tensor.s10_threshold [24] at N2/N1
      from u_config.stripe_coherence at N2

(Places are sixths of the width, 0 west to 5 east, in the south, middle or north third.) The
row sums ``s9_sxx``, ``s9_syy`` and ``s9_sxy`` are sliced registers at mid-height east of
``u_cs``, and the kernel-table entry feeds ``u_kt0`` and ``u_kt1`` at the east edge. Only the
24 threshold bits come from the west, from configuration registers.

The south cells of ``u_window`` are the patch (group sums, products and means, 959
registers and 8,938 cells), which feeds the sliced tap registers and reads the sliced
newest column::

    u_window.s5_half_sum [234] at S2/S1
      from u_window.s5_column_flag at S3; u_window.s5_column_pixel at M4/S4; ...
    u_window.s8_mean [90] at S2/S4
      to   u_window.taps at M4/S4

Cause
-----

The flow placed every cell globally, then fixed the sliced registers on their sites at
mid-height east of the SRAM row (``scripts/slices.tcl``), and let the rest follow by an
incremental placement. The first placement did not know the slice sites, and the incremental
one only refined it, so a pipeline that the first placement had put west stayed there even
once both its ends were fixed east.

Trials at 14 taps
-----------------

Four placements were compared at ``TAPS`` = 14 on the 1.0 outline, each through the routed
repair (``make layout THREADS=5``). Centres are those of the unit's cells with their input
cones; half-perimeter wire is that of ``make unit-report``, global-route wire that of the
router's report.

.. list-table::
   :header-rows: 1
   :widths: 9 27 12 12 11 11 9 9

   * - Run
     - Placement
     - Classifier centre x (um)
     - Patch centre x, y (um)
     - Half-perimeter wire (mm)
     - Global-route wire (mm)
     - WNS SS (ps)
     - Cells
   * - T14N
     - incremental after the slices (156dd51)
     - 74.2
     - 123.4, 15.6
     - 578.6
     - 659.7
     - +32.0
     - 49,684
   * - T14R
     - regions for both units (6f91c3a)
     - 147.8
     - 132.1, 14.2
     - 605.5
     - 705.1
     - +40.4
     - 50,460
   * - T14C
     - region for the classifier only
     - 133.8
     - 64.1, 34.6
     - 612.0
     - 692.5
     - +41.2
     - 51,392
   * - T14
     - placed anew after the slices (00bb82f)
     - 124.7
     - 170.3, 71.0
     - 558.5
     - 635.1
     - +33.7
     - 49,899

The regions (``scripts/unit_regions.tcl`` in 6f91c3a) held each unit's registers and input
cones in a box north or south of ``u_lb3`` to ``u_cs`` during global placement and were
lifted before the slices. They moved the classifier east, as meant, but lengthened the wire
by 5% to 7%; at 16 taps the same pair of runs gave the same picture (T16N 614.0 mm of
half-perimeter wire, T16R 646.8 mm). With the classifier region alone (T14C, a scratch build
of 6f91c3a without the patch's region, not reproducible from a commit) the patch moved west
to x = 64 um.

Placing every unfixed cell anew once the slices are fixed (T14) takes the cause away: the
classifier's centre moves 50 um east, above ``u_lb3`` to ``u_lb5`` and next to
``u_ktable.s14_entry``, the patch moves into the mid-height band beside the slices that it
reads and writes, and the wire is the shortest of the four. Setup is 1.7 ps better than
T14N and 6.7 ps under T14R, well above the 20 ps bar at sign-off. The regions were dropped
(00bb82f) and the full placement kept. The second full global placement takes about 27 s.

What was left
-------------

The classifier still sits north of the SRAM row and not beside the slices, because the
bands east of ``u_cs`` hold the sliced registers at half their rows and the interpolator.
Six of the seven bits of ``u_ktable.s14_entry``, the classifier's last stage, lie at
x = 142 to 149 um and cross about 90 um to the kernel tables, which the flow times like any other path.
