==================================
C2: scan_in buffers and input hold
==================================

Run C1 left two findings of sign-off (record c1-tree-and-scan-order.rst). This
run is the working tree after commit bbf1613 with three changes, built with
``make layout THREADS=6`` in a scratch build folder:

- ``scripts/scan_stitch.tcl`` puts a ``BUFx2`` of its own at each
  ``scan_in`` pin, as it already did at each ``scan_out``.
- ``constraints/rmsc_flow.sdc`` times the hold of ``w_stream``, ``rst_n`` and
  ``scan_in`` with a minimum input delay of -10 ps instead of 0, in layout
  only, to cover the difference between the reference registers of layout and
  sign-off.
- The repair after detailed routing aims hold at 7 ps instead of 6.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (flow's reports)
     - C1
     - C2
   * - Hold buffers, placed cells
     - 304, 46,451
     - 106, 46,077
   * - Clock buffers, register insertion at SS
     - 527, 255.7 to 282.7 ps
     - 496, 305.0 to 324.7 ps
   * - Register spread SS, FF
     - 27.0 ps, 21.8 ps
     - 19.7 ps, 15.8 ps
   * - Setup at SS after the tree, at global route, final
     - +18.2, +18.5, +19.9 ps
     - -4.1, -6.3, +6.1 ps
   * - Hold at FF, final
     - +6.1 ps
     - +7.3 ps

Hold came out as aimed, but setup ended at +6.1 ps, against the +18.9 ps of
S5 that it must keep. The worst path runs from
``u_tensor.s10_b_magnitude[12]`` to ``u_tensor.s11_b_cross[21]``, with
832 ps of logic at SS. The small change of placement gave the tree builder
another topology, one level deeper and 46 ps later at SS, and the repair,
which aimed setup at zero, left the path as it found it after the tree
(4 endpoints short there).

The repairs therefore aim past zero: ``SETUP_SLACK_MARGIN`` of 30 ps after
the tree and at global route, and 25 ps after detailed routing. Trials with
20 and 20 ps ended at +20.8 ps of setup, with 30 and 25 ps at +26.4 ps; the
latter was taken (run C3). C2 itself got no sign-off run.
