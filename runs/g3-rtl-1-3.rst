=========================================================
G3 and G4: the RTL of release 1.3 placed and routed at 800 ps
=========================================================

Runs G3 and G4 take the RTL of release 1.3 (commit b984873, the three added stages of the
specification, Speed grades) through placement (G3, ``make place THREADS=6``) and the whole
layout (G4, ``make layout THREADS=8``), in a branch build of b984873 with the flow of
67ac44a. Run S16 rebuilt the same layout from a clean checkout (runs/s16-first-signoff-1-3.rst).

Placement
---------

``scripts/report_paths.tcl`` and ``scripts/classify_paths.py`` on the detailed placement
(``runs/g3_paths.txt``)::

   paths 200, worst slack 11.2 ps, last 55.6 ps
   cause depth 197, wire 3
   from       to         cause   paths  worst_ps  levels  wire%   dist    fan
   u_ktable   u_interp   depth      29      11.2      20      7     22      0
   u_window   u_window   depth      60      23.3      19     20      9      0
   u_tensor   u_tensor   depth      55      25.9      20      4     27      0
   u_interp   u_interp   depth      53      26.8      18     10     57      0
   u_linebuf  u_tensor   wire        1      34.7      12     62    108      0
   u_window   u_window   wire        2      37.1      15     23    109      0

Every end meets 800 ps at placement, against -22.8 ps for the RTL of release 1.2 (run G1).
The worst paths are now the kernel entry into the products (``u_ktable.s16_entry`` to
``u_interp.s18_product``, +11.2 ps), the window's mean products after the reciprocal
lookup (+23.3 ps) and the tensor's gradient products (+25.9 ps). The column-sum update, the
only failing path of G1 that kept its stage, placed at +38.0 ps (from -18.4 ps), since the
stored half of the word is now selected a beat ahead. The placement is within 5% of 800 ps,
so the RTL of the grade was frozen at b984873.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - G2 (1.2 RTL)
     - G3 and G4 (1.3 RTL)
     - Change
   * - Registers (synthesis)
     - 9,920
     - 11,741
     - +1,821
   * - Worst setup at placement
     - met (repair aim 30 ps)
     - +11.2 ps
     -
   * - SLVT share at placement
     - 17.7%
     - 9.2%
     - -8.5 points
   * - Placed cells at placement, routed
     - 50,531, 52,377
     - 53,109, 54,166
     - +1,789 routed
   * - Setup at SS, hold at FF (flow's final report)
     - +41.4, +6.1 ps
     - +41.0, +6.2 ps
     -
   * - Hold buffers, clock buffers
     - 426, 585
     - 119, 722
     -
   * - Register clock spread at SS (``make clock-report``)
     - 20.4 ps
     - 25.7 ps
     -
   * - Router markers
     - 0
     - 0
     -

The added registers cost 1,789 placed cells, and the SLVT share fell by half, since the
repair no longer has to speed up the deep stages. The bench passed its twelve runs on the
1.3 RTL with a constant latency of 23 cycles, and the unit benches passed with their new
depth constants and failed with the old ones.

Multiply-accumulate: the cut taken and the one not taken
--------------------------------------------------------

The products are registered one by one at S18 (28 products of 18 bits) and summed in pairs
at S19, in halves at S20, scaled at S21 and clipped at S22. A second version of the
multiply-accumulate was written as one column-wise array of partial-product bits reduced by
full and half adders over S18 to S20, which gave +230 ps on the same paths in synthesis with
319 registers in place of 504. It was not taken: its first form took a simulator build of
the unit bench to 29 GB, the final form needs 60 s and 490 MB for the unit bench alone, which
the bench's many builds for mutants would multiply, and its constant functions and hand-built
adder tree leave to the RTL what synthesis builds from a plain multiplication.

The clock spread
----------------

The spread grew from 23.1 ps after the tree to 25.4 ps at global route and 24.8 ps after
routing (25.7 ps in ``make clock-report``, which reads the open extractor's parasitics). The
earliest registers are the ungated ones (254.7 to 270.1 ps, 789 registers under the
tree's own bound), the latest the PDAF word gates and the interpolator's tap stages (278 to
280 ps). Run K5 built the tree of G4 with ``-max_skew 15``: the tree builder then raised the
insertion delay to 318 ps and the spread after routing to 28.9 ps, so the bound stays at
25 ps.
