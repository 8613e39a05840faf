=========================================================
K1 to K3: spare cells and the register clock spread
=========================================================

Release 1.2 adds 57 clusters of spare cells after global placement (``scripts/spares.tcl``).
Run K0 was the first trial of the spares on the 1.1 flow (branch build, ``make layout
THREADS=4``, then ``signoff run --only design,equiv,rtl,slack,clocks,electrical,crossings``):
every selected check passed, with no setting for the spares, and the own spare check passed
(farthest logic cell 26.8 um from a complete cluster). Run K1 is the same spares with the
routed hold repair of run H1 (commit 3a050fa, ``make layout THREADS=8``). It met every bar
of the release but one: the register clock spread at SS rose to 31.8 ps, against 24.8 ps in
release 1.1 and the bar of 26.2 ps that release 1.0 held.

Cause
-----

The spare flops' ``CLK`` joins ``clk`` before the tree, so the tree builder takes the 57
flops as sinks. Its clusters then changed throughout: 527 clock buffers against 667, with
most gated branches about 15 ps earlier than in release 1.1 and a few not. The spread comes
from branches, not from the spares. Without the spare flops it is the same (31.8 ps), the
earliest registers are ``u_tensor.s6_leaving_gradient`` (248 ps) and the latest
``u_tensor.s8_*`` (280 ps). The builder's bound (``-max_skew 25``) holds within a tree, and
the branches behind the 68 clock gates are balanced only coarsely against each other. 98% of
the registers lie within 26 ps of each other.

Attempts
--------

K2 took the spare flops off the clock before the tree and hung each on the nearest leaf of
the ungated tree afterwards (``scripts/cts_pre.tcl``, ``scripts/cts_post.tcl`` in a scratch
build of 3a050fa). A first version took any leaf and put some spares on nets that feed only
clock gates, 150 ps early (spread 187.7 ps). With leaves that clock registers, the tree was
that of 1.1 again (687 buffers) and the registers of the design spread 26.9 ps, but the
spare flops, at the end of leaves up to 25 um long, came 6 ps after the latest register:
32.5 ps in all. The tree also cost 228 more hold buffers than K1.

K3 evened out the tree after it was built with the router's tree repair, aimed at 22 ps
(``repair_clock_tree -max_skew 22 -no_timing``), once with the spares as sinks (K3a) and once
with them hung after the tree (K3b). The repair counts the early arrival at the clock gates
as skew (it estimated 82 ps) and widened the spread to 41.6 and 34.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Figure (flow's final report)
     - H1, no spares
     - K1
     - K2
     - K3a
     - K3b
   * - Register clock spread at SS
     - 24.8 ps
     - 31.8 ps
     - 32.5 ps
     - 41.6 ps
     - 34.5 ps
   * - Clock buffers
     - 667
     - 527
     - 687
     - 527
     - 687
   * - Hold buffers
     - 397
     - 135
     - 363
     - 108
     - 313
   * - Placed cells
     - 49,850
     - 49,850
     - 50,080
     - 49,710
     - 50,146
   * - Setup at SS, hold at FF
     - +33.3, +6.0 ps
     - +53.4, +6.3 ps
     - +57.2, +6.0 ps
     - +47.2, +6.1 ps
     - +40.7, +6.0 ps

The three attempts missed the bar. The release keeps K1's flow (spares as sinks of the tree),
with the best spread of the three, the fewest clock and hold buffers and the most setup
slack. The spread stays an open item with its figure and cause. Sign-off's own clock checks
(clock slew, and port registers within 30 ps of the mean) pass. K2 and K3 were scratch builds
of 3a050fa with the changes named above, and were not kept.
