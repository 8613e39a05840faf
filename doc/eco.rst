============================
Sundial-RMSC metal-only ECO
============================

A late fix to ``rmsc`` can be made in the metal layers alone, on the spare
cells that the release carries (specification, section Spare cells). The
released RTL and scripts stay as they are, so that ``make layout`` still
rebuilds the release. The change is written as a patch to the RTL in
``eco/``, and ``make eco`` turns it into a new routed database on the
release's own cells: it rewires spares and routes the changed nets again,
and it adds, moves, resizes or removes no cell. On the compact layout of
release 2.0 the result has its own sign-off configurations:
``signoff/rmsc_compact_1250mhz-eco.toml`` times it at 800 ps under the limits
of the 1.25 GHz grade, and ``signoff/rmsc_compact-eco.toml`` at 909 ps under
those of the 1.1 GHz grade.

How the flow works
==================

``make eco`` starts from the routed database that ``make layout`` left in
``build/rmsc/orfs/results/asap7/rmsc/compact`` (flow variant ``compact``) and
writes a flow variant ``compact_eco`` beside it. Its steps, each a make target
of its own:

.. table:: Steps of ``make eco``
   :widths: 16 84

   ===============  ==========================================================
   Target           Step
   ===============  ==========================================================
   ``eco-rtl``      copies ``rtl/`` and ``model/`` to ``build/eco``, applies
                    ``ECO_PATCH`` (default ``eco/late_fix.patch``) and
                    ``ECO_MODEL_PATCH`` (default none), and writes
                    ``build/eco/design.json``, which lists the patched files
                    and the bench runs (``ECO_RUNS``, by default those of
                    ``design.json``)
   ``eco-synth``    synthesizes the patched copy exactly as ``make synth``
                    does the release, into ``build/eco/synth/rmsc.v``
   ``eco-start``    copies the release DEF to ``build/eco/start.def``, the
                    start of the frozen check
   ``eco-map``      finds the changed logic, remaps it onto the spare kinds,
                    picks the spares and compares the rewired netlist with
                    the new one by simulation (``eco/cone_diff.py``,
                    ``eco/map_spares.py``)
   ``eco-route``    rewires the spares in the release database, removes the
                    wires of every touched net and routes them again,
                    globally and in detail (``eco/route.tcl``)
   ``eco-final``    writes the final database, DEF, netlist, parasitics, the
                    timing at both corners and the GDS, and times the changed
                    registers (``eco/report_changes.tcl``)
   ``eco-handoff``  builds and reads back the hand-off views in
                    ``build/eco/handoff``
   ===============  ==========================================================

The changed logic is found register by register, since register names are
the same in both netlists while gate and net names are not. Both netlists are
simulated from the same random register states, inputs and SRAM outputs
(16,384 patterns, ``scan_en`` low), and every register input, clock-gate
enable, SRAM input and output port is compared. A third of the patterns
draw each bit evenly, a third mostly 1 and a third mostly 0, so that states
such as a counter at its terminal count come up often. A register whose next state
differs is changed, and a register that only the new netlist has is new.
Each such cone is then cut at the nets that the routed netlist already
carries (equal or inverted signatures). A net that is 1 or 0 in fewer than 24
patterns is never taken as a cut, because a rare net can share its signature
with another function. A net can also match a signature and differ where a
rare term of it is on, such as a write enable that needs a dozen register bits
at once, which run E5 met: the enable of ``DEFECT`` was cut at a routed net
that equals it except while a write is on, and sign-off's ``equiv`` failed the
eleven registers. So every cut whose cone and the new net's cone together have
at most 20 start points is checked in every state of those start points, and
refused where the two differ. Where every net of one polarity is driven by an
inverter, the inverter's input is taken in the other polarity, because such
inverters are often the smallest cells and a spare can stand far from them.
Synthesis can merge a new term deep into the cone of a changed register (the
OR of the defect match into the PDAF flag is one), and the cut would then
rebuild the old cone. So where a changed next state equals its routed next
state ORed or ANDed with a net of the new cone, that routed net is taken as it
stands and only the term is cut. A net of the term that depends on no new
register and is constant wherever the join ignores the term is tied to that
constant. What lies between the cuts and the registers is
written as a small module and synthesized again with only the kinds of the
free spares allowed.

The spares are then chosen. A spare gate is free when no
output has a load. A spare flop stands on a scan chain, so it is free when its
``QN`` reaches nothing but the next link, which is an ``SI`` pin (directly or
through hold buffers and inverters) or the ``A`` pin of a ``scan_out`` gate.
``INVx2`` and ``INVx4``, and ``BUFx2`` and ``BUFx4``, stand in for each other.
A remapped gate that drives four loads or more drives them through a spare
``BUFx4``, because those loads lie in as many clusters.

By default (``ECO_SPARE_RULE=nearest``) the change takes its spares from the
clusters nearest to it, whatever spare reach that leaves. Wire is counted from
each driver to its loads, weighted by 1/drive of the driver, and a routed net
that feeds the change is charged only for the wire to its new loads. The gates
are first drawn to the weighted mean place of what they connect to, five times
over, with more weight each time on the nets of the longest paths. The
clusters are ranked by their distance to these places, and nine pools are
tried: the nearest clusters that hold every kind needed, and up to eight more.
In each pool every kind is assigned at the least wire (Hungarian method),
again from the spares just taken until nothing changes (at most 12 rounds),
and single moves then shorten the longest path. The pool kept is the one that
takes the fewest clusters of those whose longest path is within 2 um of the
shortest. Its assignment is then annealed with 20,000 random moves at a fixed
seed, so that a run repeats, and the result is kept if it shortens the longest
path.

``ECO_SPARE_RULE=reach`` keeps the spare check's rule instead: a cluster gives
cells only if no logic cell depends on it alone, and a set of clusters is
refused if a logic cell, or a spare that the change puts to use, then lies
beyond the spare reach of every complete cluster outside the set. Of the sets
with the fewest clusters (at most 2,000 of each size, nearest first), the one
of least wire is kept and placed as above. ``eco-map`` stops with a message if
no set can give every kind that the fix needs.

A new register takes a spare flop, which is renamed after it where it stands,
so that the equivalence check pairs the two by name. Only its ``D`` pin is
moved to the new logic. ``SE``, ``SI`` and the ``QN`` net stay as they are,
and the register's loads join the ``QN`` net, which is the chain's next link.
The chain therefore stays whole, and the new register is scan-tested like any
other. A changed register keeps its flop and has its ``D`` pin moved to the
new logic, and its old driver stays in place, unloaded.

Before anything is routed, the edits are applied to a copy of the routed
netlist and simulated against the new netlist again, with other patterns, and
``eco-map`` stops if any end point differs. Each patched end whose cone has at
most 20 start points is then compared in every state as well (the eleven
``DEFECT`` registers of release 1.5), and the others rest on the simulation
until ``equiv`` at sign-off.

Preparing a change
==================

You write the change as a unified diff of files under ``rtl/`` (``git diff``
output, applied with ``patch -p1`` from the project's root). A change of the
reference model or the case generator goes in a second diff of files under
``model/``, given as ``ECO_MODEL_PATCH``. Keep every change of a release in
the one patch, because the ECO always starts from the release database: a
second fix is added to the same patch and the whole ECO is run again. The
patch can change the next-state logic of registers and add registers.
``eco-map`` stops on any change at a port, an SRAM input or a
clock-gate enable, and on a change that leaves a register driven straight
from an existing net with no gate between.

Before the layout, check the patched RTL and its cost:

- Run the bench on the patched RTL with ``signoff run
  signoff/rmsc_compact_1250mhz-eco.toml --only design,bench --out
  build/so-eco-bench`` after ``make eco-rtl``. It
  will fail on the runs whose outcome the change alters, and you must
  confirm that these are exactly the runs that you expect.
- Run ``make eco-map`` and read ``build/eco/patch/map_spares.log``. It lists
  the pools tried, the longest path stage by stage, the spares taken by kind
  and by cluster, each gate with the spare that it took, the wire of every new
  net and of every routed net to its new loads, the spares and complete
  clusters left, the reach of those clusters with every logic cell beyond
  30 um, and the span of the patch. The console leaves out the cells beyond
  reach.

Running it
==========

After ``make layout``::

    make eco THREADS=4
    make eco-signoff THREADS=4
    make eco-own-checks
    make eco-slack-change

For release 1.5, ``make signoff`` does all of it from a clean checkout: it
builds the base layout, checks it byte for byte against run S20's DEF
(``make base-identity``), runs ``make eco`` (with the hand-off views and
``make eco-picture``, the picture of the changed nets and spares), signs off
both ECO configurations side by side, and runs ``make eco-own-checks``,
``make eco-changed-paths`` (the spares taken and the slack of every path
through the new logic, against the change's targets) and
``make eco-handoff-compare`` (the hand-off views of the changed layout
against its sign-off at both grades), each with its failing demonstration.

``make eco-signoff`` runs ``signoff/rmsc_compact_1250mhz-eco.toml``;
``ECO_CONFIG=signoff/rmsc_compact-eco.toml`` gives the 1.1 GHz grade's.
``make eco-own-checks`` runs the project's own checks on the changed layout,
where the spares that the change connects count as logic. The spare check then
reports the reach of the complete clusters left, and lists every logic cell
beyond 30 um as the capacity left for a later change, rather than failing on
it. It still fails on a spare of the edits that the layout does not hold, on a
cluster that is incomplete where the change took nothing, and on a free spare
that is loaded, untied, off its chain or off the clock tree.
``make eco-own-checks-fail`` shows each own check failing on a bad copy of the
changed layout.
``make eco-slack-change`` compares the slack of every end at sign-off, setup
at SS and hold at FF in mode ``func``, between the release's sign-off run
(``build/signoff/rmsc_compact_1250mhz``) and the change's, and lists the ends
that lost most. ``make eco-trace ECO_TRACE_ENDS='pin ...'`` then reports those
ends' hold paths arc by arc on the release and on the changed layout.

``make eco`` prints the slack of the release and of the changed layout at both
corners, and the setup and hold slack at each changed register, on the
changed layout and on the release (where a spare flop's tied input has no
path). Router
markers are counted as ``router_markers`` and must be 0. The variant's files
lie in ``build/rmsc/orfs/results/asap7/rmsc/compact_eco`` and its logs and
reports beside those of the release.

``ECO_START_DIR`` and ``ECO_START_LOGS`` point the flow at another routed
release, and ``ECO_SPARES`` gives the name pattern of the spare cells
(default ``spare_*``).

Spare budget
============

A cluster holds one cell of each kind below, and release 1.4 has 58 clusters
(specification, section Spare cells; release 1.3 had 56). In the base layers
every logic cell lies within 30 um of a complete cluster.

.. table:: Spares of the release
   :widths: 40 20 20

   ==================================  ===========  =========
   Kind                                A cluster    In all
   ==================================  ===========  =========
   ``INVx2``, ``INVx4``                2            116
   ``BUFx2``, ``BUFx4``                2            116
   ``NAND2x1``, ``NOR2x1``             2            116
   ``AOI21x1``, ``OAI21x1``            2            116
   ``XOR2x1``                          1            58
   ``SDFHx1`` (flop)                   1            58
   ==================================  ===========  =========

A cluster that a change takes cells from is no longer complete. While the
reach holds, only clusters whose logic is also covered by their neighbours
can give cells, and on release 1.4 that is 24 of the 58. A fix takes at least
as many clusters as it needs gates of its most used kind, and its gates can
stand tens of micrometres from their loads. The rehearsal below needed four
NAND2 gates, so it took its 11 spares from four clusters and kept the reach.
The DEFECT register of release 1.5 needed 18 NAND2 gates and 11 flops, so it
took its spares from the nearest clusters and left logic cells beyond the
reach, which ``map_spares.log`` lists.

What the sign-off holds
=======================

``signoff/rmsc_compact_1250mhz-eco.toml`` and ``signoff/rmsc_compact-eco.toml``
include the locked limits of a grade of the compact derivative, run its power
workload at its period, judge the changed layout against the resynthesized
netlist (``equiv``) and against the patched RTL (``rtl``, through
``build/eco/design.json``), and hold the layout to the release database in
their ``[frozen]`` table:

.. table:: Items kept by ``[frozen]``
   :widths: 18 82

   ================  ==========================================================
   Item              What stays as in ``build/eco/start.def``
   ================  ==========================================================
   ``ports``         the ports of the block
   ``pins``          the pin shapes
   ``pin_order``     the pins' edges and order
   ``outline``       die and core
   ``placement``     every cell, none moved or removed
   ``base_layers``   the same cells in the same places, fill included
   ``clock_tree``    the tree's cells, their places and its sinks
   ================  ==========================================================

The clock tree is kept, because each spare flop's clock pin was joined to
``clk`` before the tree was built, so a spare flop put to use is a sink
already. A spare flop that takes a new register bears that register's name
afterwards, which placement and the tree read as one flop removed and one
added. The table therefore lists the spare flops and the new registers
under ``except``, and ``base_layers`` still holds every cell, renamed or
not, in its place. A patch that adds other registers must add their names
there. The netlist and the logic are not kept, since the change alters
both. The sign-off reports ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``. For a metal-only
change ``cells_resized`` and ``cells_moved`` are 0, and ``cells_added`` and
``cells_removed`` each count the renamed spare flops once. The rehearsal
renames one spare flop, so the configurations of 2.0 hold both to at most 1.

The configurations run every check. The ECO design's bench runs the cases
of its own run list (``ECO_RUNS``, by default the twelve runs of
``design.json``) against the copied model with ``ECO_MODEL_PATCH`` applied,
so with a model patch ``bench``, ``gatesim``, ``coverage``, ``mutants`` and
``goals`` judge the changed function, and ``equiv`` and ``rtl`` prove the
changed layout against it. Goals hold the change's cell
counts, setup at SS and hold at FF in every mode, and leakage. The ``record``
check compares the main figures with the rows of ``runs/signoff.csv`` for
the ECO configurations, which ``make signoff SIGNOFF_ARGS=--record`` renews
(``make eco-signoff ECO_SIGNOFF_ARGS=--record`` for one grade). The
rehearsals E1 to E4 changed no model, so they left those five checks out and
ended in SIGNOFF PARTIAL. On the RTL of 2.0 the bench of the rehearsal
(``--only design,bench`` after ``make eco-rtl``) fails ``case=errors`` alone,
on the packet flag of the east beats after the stripe error, and passes the
other eleven runs, as in run E1.

Limits
======

- Only the spare kinds can be used. AND, OR, multiplexers and wide gates are
  built from NAND2, NOR2, AOI21 and OAI21, so a fix takes more gates than
  the same RTL costs in synthesis.
- The remap buffers only a gate with four loads or more. Any other gate far
  from its loads drives the whole wire with an x1 cell, and an existing net
  that feeds a far spare gets that wire as extra load on all its paths. Read
  the changed registers' slack and the worst slack that ``make eco`` prints,
  and prefer a patch whose ends lie within a few clusters.
- Spares are picked by wire and by the longest path in wire, not by slack,
  and the mapper does not know the slack of the routed nets that it loads. A
  gate goes farther when the near clusters lack its kind, or, under the reach
  rule, are the only cover of their logic.
- The spare flop ``SDFHx1`` has no reset and only ``QN``. A reset is built
  into its ``D`` logic, and loads take the inverted output. Since ``QN`` is
  also the chain's next link, the register's loads see the shifted data in
  scan shift, as the loads of every other scan flop do.
- Cut points come from random simulation. A net that is rare in the
  patterns is rebuilt from its inputs rather than taken where it already
  exists, which costs gates. A cut whose cones have more than 20 start
  points is not checked in every state, so it can differ from the cone that
  it stands for in a state that no pattern reaches, and the simulation in
  ``eco-map`` then passes. Only ``equiv`` and ``rtl`` at sign-off prove the
  result (runs E1 and E5 met such cases).
- The mapper charges a tapped routed net for the gates ahead of it, not for
  their drive or slack, so a tap can still sit behind a slow gate.
- The router may move wires of neighbouring nets and of the clock tree while
  it routes the changed nets (``nets_rerouted`` counts them).
- The patch cannot change ports, SRAM connections or clock gating, and a
  change that adds a clock gate needs a new cell, which is not a metal-only
  change.

Release 1.5: the defective column
=================================

Release 1.5 adds the register ``DEFECT`` (specification, section Defective
column) in metal on the layout of release 1.4. The patch adds eleven
registers in ``u_config`` and joins the column match to the S3 flags that
the four flag registers of ``u_linebuf`` take at S4.

.. table:: Registers of the change
   :widths: 40 14 46

   ======================================  ========  ====================================
   Register                                Change    Next state
   ======================================  ========  ====================================
   ``u_config.defect_enable``              new       0 at reset, data bit 15 at a write
                                                     to index 4, else held
   ``u_config.defect_column[9:0]``         new       0 at reset, data bits 9 to 0 at a
                                                     write to index 4, else held
   ``u_linebuf.s4_even_flag[1:0]``,        changed   the S3 flag, ORed with the match of
   ``u_linebuf.s4_odd_flag[1:0]``                    the beat's pixel with ``DEFECT``
   ======================================  ========  ====================================

The patch remapped to 66 gates and 11 flops, and ``eco-map`` took them from
the 20 clusters nearest the change. The write enable and its inverse each
reach the eleven register muxes, so each is driven by a spare ``BUFx4``
that drives one spare buffer near each group of muxes (five and four
groups), which keeps the slew at the muxes within the limit. That gives 86
spares (runs E8 and S23, runs/e5-defect-column-eco.rst):

.. table:: Spares of the change and spares left (run S23)
   :widths: 40 20 20

   ==================================  ===========  =========
   Kind                                Taken        Left
   ==================================  ===========  =========
   ``NAND2x1``                         18           40
   ``OAI21x1``                         14           44
   ``SDFHx1`` (flop)                   11           47
   ``INVx2``, ``INVx4``                4, 10        54, 48
   ``BUFx2``, ``BUFx4``                5, 6         53, 52
   ``NOR2x1``                          8            50
   ``XOR2x1``                          8            50
   ``AOI21x1``                         2            56
   ==================================  ===========  =========

The clusters taken are 1 to 8, 17, 18, 35, 36, 42, 48 and 52 to 57, west and
north of ``u_lb5``, between the input register at the west edge and the flag
registers. The router rerouted 146 nets with no marker, the new registers
kept their chain links, and the own checks pass on the changed layout.

What a second change still has: 38 complete clusters and 494 free spares.
The complete clusters left reach every logic cell within 88.6 um, and 10,472
logic cells lie beyond 30 um of them, all between x = 34 and 170 um, among
the line buffers, where this change took its cells. A second change there
takes its spares from farther clusters, so its paths are longer than this
change's, and a change of more than 47 flops cannot be made in metal.

Release 2.0: the change of 1.5 in the base layers
==================================================

From release 2.0 the ``DEFECT`` register is no longer a metal-only change. At
the RTL freeze of 2.0 (commit 04331e3), ``eco/defect_column.patch`` was folded
into ``rtl/`` and ``eco/defect_column_model.patch`` into ``model/``, so the
register is synthesized and placed in the base layers of 2.0 like any other.
Both patches therefore leave the flow of 2.0. Release 1.5 itself is rebuilt
from its own commit 90ee5b4 (doc/releases.rst, Rebuilding a release).

The spares of 2.0 are kept for a later metal-only change on its layout. The
flow was rehearsed there with ``eco/late_fix.patch``, the stripe-error change
of the next section, in run E9 (runs/e9-eco-rehearsal-2-0.rst). The change
took 10 spares from 4 of the 50 clusters (one flop, nine gates), with 9 new
nets of 282.4 um and the longest path 133.4 um, to ``e_stream[22]``. The
router left no marker, and the timing of the release held. The 46 complete
clusters left reach every logic cell within 40.8 um, and 783 logic cells lie
beyond 30 um of one, so a second change near the ingress takes farther
spares.

Rehearsal change: stripe error on the east port
================================================

The rehearsal (run E1, runs/e1-eco-rehearsal.rst) used a change that a
packer could want late: to tell a stripe that was cut short by an error from
one that ended normally. On the east port the packet flag (bit 22) is always
0 in release 1.1. With ``eco/late_fix.patch``, the packet flag of every pair
that leaves after its stripe ended as an error is 1, until the next frame
flag is taken on the west port. An error is a packet beat inside a row, a row
flag before the 512th beat of a row, or a 513th beat without a row flag
(interface description, Where events meet).

.. table:: Registers of the change
   :widths: 32 14 54

   ==============================  ========  ====================================
   Register                        Change    Next state
   ==============================  ========  ====================================
   ``u_ingress.stripe_failed``     new       0 at reset and at a frame flag, 1
                                             at a stripe error, else held
   ``u_egress.e_stream[22]``       changed   ``stripe_failed`` on a valid pair,
                                             else 0
   ==============================  ========  ====================================

The error is decoded from the ingress's stripe state on the west side, and
the flag is read by the east port register, so the patch spans 192 um of the
block's 272 (run E1).

Run E3 made the same change on the layout of release 1.3 and timed it at
800 ps (runs/e3-eco-rehearsal-800.rst): 13 spares from seven clusters, 39 nets
rerouted, the worst slacks of the release kept, and its sign-off PARTIAL with
every check that it ran passing. Three of the eight own checks failed on the
changed layout, because the new register stood on no scan chain and the
spare reach grew to 60.7 um where clusters gave cells. From release 1.4 the
spare flops are on the chains, and ``eco-map`` keeps the chain, and under
``ECO_SPARE_RULE=reach`` the reach. Run E4 made the change on the layout of
release 1.4 (runs/e4-eco-rehearsal-1-4.rst): 11 spares from four clusters, the new
register on a spare flop that kept its chain link, 20 nets rerouted, all
eight own checks passing on the changed layout (farthest logic cell 29.4 um
from a complete cluster), and its sign-off PARTIAL with every check that it
ran passing.
