=====================================
S9, H12, HD: hold at FF at 14 taps
=====================================

Run S9 was ``make signoff THREADS=8`` on commit 007c2d3 (``TAPS`` 14, placement anew after
the slices, footprint check) in the working clone. Every check passed but ``record``, which
still held the figures of release 1.0 and failed as expected on the larger netlist::

    fail cell_area_um2: 7660.7, recorded as 7163.9 (within 143)
    fail synth_cells: 45444, recorded as 42520 (within 850)
    SIGNOFF FAIL rmsc (not signed off): 28 passed; failed: record; ...

Setup at SS was +40.4 ps and the own checks and ``make handoff`` passed, but hold at FF was
+4.4 ps in both modes, under the 5 ps that release 1.0 held::

    Startpoint: u_tensor.s13_pair[1]$_SDFF_PP0_
    Endpoint: u_ktable.s14_pair[1]$_SDFF_PP0_
       0.1285 ^ u_tensor.s13_pair[1]$_SDFF_PP0_/CLK   (leaf clkbuf_leaf_46_clk)
       0.1612 ^ u_ktable.s14_pair[1]$_SDFF_PP0_/CLK   (leaf clkbuf_leaf_66_clk)
       0.0044   slack (MET)

The capturing register is clocked 33 ps after the launching one, on another branch of the
tree. The router's extraction read this path at +8.1 ps after its repair, which aims at 8 ps
and pads only the ends that miss that aim, so it was left alone. In release 1.0 the two
extractions differed by 3.2 ps on the worst path; here by 3.7 ps.

Attempts
--------

H12 raised the routed repair's aim for every end from 8 to 12 ps (a scratch build of 007c2d3
with ``ECO_HOLD_MARGIN`` = 12). Sign-off (``--only slack,electrical``) then read +8.4 ps, but
the repair also padded the scan links that the router read between 8 and 12 ps: 102
scan-link buffers against 17 in release 1.0. Sign-off had read every scan link above 5.9 ps
in S9, so the links did not need it.

HD kept the 8 ps pass for every end and added a second pass at 12 ps
(``ECO_DATA_HOLD_MARGIN``) with the ``SI`` pins set false for hold, and the exception taken
off again before the database is written (``tools/eco_routed.tcl``; commits 0ca9ede and
904be65). Sign-off read +7.7 ps at FF in both modes, on ``u_tensor.s11_phase[1]`` to
``u_tensor.s7_row_start``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Figure
     - S9
     - H12
     - HD
   * - Hold at FF, sign-off
     - +4.4 ps
     - +8.4 ps
     - +7.7 ps
   * - Setup at SS, sign-off
     - +40.4 ps
     - +40.3 ps
     - +40.4 ps
   * - Hold buffers, on scan links
     - 446, 16
     - 1,176, 102
     - 1,086, 16
   * - Placed cells
     - 49,899
     - 50,629
     - 50,539
   * - Register clock spread at SS
     - 24.8 ps
     - 24.8 ps
     - 24.8 ps

The second pass added 640 hold buffers (37 um2) on 628 data ends that the router read
between 8 and 12 ps, most of them register to register. H12 and HD were scratch builds with
the setting changed in the working tree; HD's flow is that of commit 904be65, which the
release runs rebuilt from a clean checkout.
