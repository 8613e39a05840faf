===================================================
C1: scan order by the tree, SRAM clocks in the tree
===================================================

Run S5 passed sign-off with three figures that pointed at the layout scripts
rather than at the repair settings: 4,701 hold buffers and +2.9 ps of hold at
FF, a register clock spread of 62.1 ps at SS under a tree built with
``-max_skew 25``, and SRAM clocks 21 to 78 ps ahead of the register mean
where 50 ps was planned. This run is the layout of commit 14c9190, built
with ``make layout THREADS=8``.

Hold buffers
------------

``make hold-report`` classes every hold buffer of S5 by the path that it
repairs (record s5-hold-buffers.rst). 2,791 buffers sit on scan links and
every buffered link crosses from one leaf buffer of the tree to another, in
2,033 of 2,053 cases under another clock gate. The chains were stitched by
location after global placement, before the tree existed, so they hopped
between the branches of the 68 clock gates. On such a hop the two clock paths
share only the top of the tree, and the 5% derate on the rest (about 21 ps at
FF) is more than a QN to SI wire can cover.

``scripts/scan_order.tcl`` now orders each chain again after the tree, inside
its own column and with its own pins, so membership and balance do not
change. It walks the leaves of the tree: each step takes a leaf whose late
clock comes at most ``SCAN_ORDER_SKEW`` (5 ps) after the last flop's early
clock once the shared part of the tree is given back, prefers the leaf that
shares most of the clock path, then the earliest, then the nearest. A gated
branch is thus walked from its earliest leaf to its latest and left for the
earliest leaf of the next. The signal wire length at global route stayed at
626,000 um.

Clock tree
----------

The register arrivals of S5 were traced stage by stage at SS:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - S5, stage
     - Registers, SS (ps)
     - Spread FF (ps)
   * - Tree as built, placement estimate
     - 320.1 to 339.0 (18.9)
     - 17.5
   * - After the SRAM clocks were hung on it and repair
     - 321.8 to 365.8 (44.0)
     - 31.3
   * - Routed, extracted
     - 302.7 to 364.7 (62.1)
     - 38.0

Two causes add up. ``scripts/sram_clocks.tcl`` hung each SRAM clock, after
the tree, on a trunk net with a buffer placed at the SRAM, which added a pin
and up to 90 um of wire to four trunk nets. The 263 registers under the gates
of ``u_tensor`` stage 8 and ``u_ktable`` stage 16 came 29.8 ps later, about
1,500 others 12 to 18 ps later, and each SRAM moved the ones hung before it,
hence leads of 21 to 78 ps. Second, the layer values of the platform price M6
at 0.176 fF/um where extraction finds 0.130, and M4 at 0.189 against 0.137.
The trunks run 95% on M6 and M7, so the routed tree ran 19.7 ps early in the
west half and 8.6 ps early in the east against its estimate. Gating, the
slice bands, the tree depth and the wire from the port were ruled out: at the
tree, gated registers spanned 320.5 to 339.0 ps and ungated 320.1 to 338.2,
and every slice band's mean lay between 328.1 and 329.0 ps once routed.

The fixes are in the tree's scripts. Each SRAM clock pin now stands behind
its ``BUFx12`` and a chain of three ``BUFx2`` while the tree is built, so the
tree balances the chain's input like a register; the chain is removed once
the tree stands, and no tree net gains a load (``scripts/cts_pre.tcl``,
``scripts/sram_clocks.tcl``). Every stage from placement on estimates wires
from the kit's extraction rules (``tools/estimates.tcl``, sourced by
``scripts/layer_rc.tcl``), so the tree and every repair see the wires that
extraction will see. ``set_wire_rc -clock`` had no effect, because the router
prices clock nets by the layers that they will take (its message
``EST-0326``), so it was removed.

Hold repair at the default also padded every end that met its margin
narrowly: at global route it added 760 of 1,098 buffers after the worst
hold was already past the margin. Both repairs now take
``-hold_missed_only`` (``REPAIR_TIMING_ARGS`` in ``tools/tools.mk``), and the
repair on global routes runs in ``scripts/grt_post.tcl`` so that it can take
it.

Results
-------

The intermediate rows are trial builds of the working tree before commit
14c9190 (settings given on the make command line; the first scan order sorted
leaves by arrival alone). They are not reproducible from a commit, and only
the last column decided.

.. list-table:: Routed layouts, the project's clock and hold-buffer reports
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - S5
     - Scan order alone
     - and SRAM chains, extraction estimates in the tree
     - and estimates in every stage
     - C1 (and hold repair of misses only)
   * - Hold buffers
     - 4,701
     - 2,941
     - 1,690
     - 1,186
     - 304
   * - on scan links
     - 2,791
     - 53
     - 52
     - 44
     - 10
   * - register to register, SRAM inputs
     - 1,004, 633
     - 1,601, 1,198
     - 1,446, 105
     - 889, 203
     - 247, 3
   * - Placed cells, clock buffers
     - 50,777, 537
     - 49,289, 537
     - 47,994, 698
     - 47,307, 527
     - 46,451, 527
   * - Register insertion SS, spread (ps)
     - 302.7 to 364.7, 62.1
     - 307.7 to 376.3, 68.6
     - 290.3 to 311.9, 21.6
     - 256.1 to 282.2, 26.1
     - 255.7 to 282.7, 27.0
   * - Register insertion FF, spread (ps)
     - 176.1 to 214.1, 38.0
     - 178.2 to 222.1, 43.9
     - 167.3 to 183.5, 16.2
     - 143.2 to 164.6, 21.4
     - 142.8 to 164.6, 21.8
   * - SRAM lead over the register mean, SS (FF) (ps)
     - 21 to 78 (10 to 47)
     - 20 to 80 (8 to 47)
     - 53 to 74 (31 to 43)
     - 58 to 72 (33 to 42)
     - 59 to 73 (33 to 42)
   * - Flow's final setup SS, hold FF (ps)
     - +13.8, +2.3
     - +9.3, +4.3
     - +27.4, +8.9
     - +22.7, +6.5
     - +19.9, +6.1

With the scan order alone the tree was still the old one, and the repair
after global route, seeing a different clock than the repair after the tree,
padded 1,600 functional ends instead of the scan links. With the tree fixed,
the buffers on functional paths fell too.

The remaining spread of about 27 ps at SS is the tree builder's own: it
reports a skew of 21.9 ps for the built tree (``CTS-0912``), of which it
keeps some on purpose for setup within ``-max_skew 25`` (``CTS-0911``), and
routing adds about 5 ps. A trial with ``-max_skew 10`` gave 24.7 ps at SS
and 19.4 ps at FF but only +12.6 ps of setup, so the bound stays at 25.

The ten scan links that still carry a buffer cross between gated branches
where no leaf left in the column met the 5 ps bound; the order falls back to
the leaf with the largest margin there. A bound of 2 ps gave 13.

Sign-off on this layout
-----------------------

``signoff run signoff/rmsc.toml --only slack,clocks,electrical`` on C1::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.909 setup_slack_ns=0.025725 hold_slack_ns=0.00065

``scan_in`` reads nothing before the chains are stitched, so the flow gave it
no input buffer, and in S5 a hold buffer had stood in for one. With the new
order the first flop of chain 4 needed none. Hold was +0.65 ps at SS on that
path and +2.4 ps at FF on ``w_stream[18]``, where the flow read +6.1. The
flow holds both corners in one session and keeps the reference register for
the port budgets that it chose after the tree, while sign-off picks the
register nearest the mean at each corner; their early clocks differed by up
to 7 ps at FF. Internal paths read up to 1.4 ps worse at sign-off than in the
flow (+4.6 ps at FF on ``u_window.s7_tap_pixel[30]``). Both led to run C2.
