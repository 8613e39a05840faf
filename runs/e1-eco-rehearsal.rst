==============================================
E1, E2: rehearsals of the metal-only ECO
==============================================

Run E1 took ``eco/late_fix.patch`` (stripe error on the east packet flag,
described in the ECO guide) through ``make eco`` on the routed layout of commit 521ed14,
which adds 57 spare clusters to release 1.1, and signed the result off with
``signoff/rmsc-eco.toml``. The ECO flow was that of commit 0d893ca, on 4
threads, with ``ECO_START_DIR`` and ``ECO_START_LOGS`` pointing at the build
of 521ed14::

    make eco THREADS=4 ECO_START_DIR=... ECO_START_LOGS=...
    signoff run signoff/rmsc-eco.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,\
      placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,\
      electrical,sdc,constrained,exceptions,rebuilt,levels,faults,record -j 4 --out build/so-eco

``make eco`` took 5.9 minutes from the patch to the hand-off views, 3.9 of
them for the views. Sign-off took 40 minutes. A clean clone of commit
9871cc1 then ran the same ``make eco`` in 5.5 minutes, to the same edits and
a final DEF byte for byte that of E1.

The change
==========

Synthesis of the patched copy gave 45,031 cells and 9,921 registers, one
register more than the release's netlist. The cone comparison found exactly the two registers of
the change::

    cone_diff: 11598 end points, 1 changed, 1 new, 0 gone
      changed reg:u_egress.e_stream[22]
      new     reg:u_ingress.stripe_failed
    cone_diff: patch of 6 gates from 9 sources to 2 registers, wrote build/eco/patch/patch.v

The remap onto the spare kinds gave nine gates (three NAND2, two NOR2, two
INVx2, one XOR2, one AOI21), and with the spare flop they took ten spares
from six clusters. The patch spans 192 um in x, from spares beside the
ingress at x = 68 um to the east port register::

    map_spares: 10 spares used, 10 new nets, the patch spans 192.2 x 31.9 um
    map_spares: the patched netlist equals the new one at all 11598 end points over 4096 random states

The router moved 29 pins, removed the wires of 16 of the 26 touched nets (the
other ten are new) and routed them again in 3 s. It left 4 markers after its
first iteration and none after the second (``router_markers 0``).

Sign-off
========

The third sign-off (the first two are below) passed 23 checks and failed
only ``record``, which had no row to compare with::

    PASS  frozen       8 of 8 items passed, 263 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  slack        36 of 36 items passed, 620 s
    PASS  equiv        6 of 6 items passed, 835 s
    PASS  rtl          7 of 7 items passed, 1422 s
            note: not a full proof: 934 of 31364 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2383 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rmsc-eco: run once with --record, and commit it
    SIGNOFF FAIL rmsc-eco (not signed off): 23 passed; failed: record; not applicable: lock, antenna,
      rebuilt, levels, faults; not run: bench, coverage, mutants, gatesim, goals

The other passed checks were design, size, structure, crossings, placement,
macros, grid, routing, power, ir, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. Without ``record`` the verdict
would be SIGNOFF PARTIAL. The row for ``rmsc-eco`` is left to the first
sign-off of an ECO that is to be released (``make eco-signoff
ECO_SIGNOFF_ARGS=--record``), so that a rehearsal's figures do not stand in
the record.

.. list-table:: Frozen figures (report.json)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - ``cells_added``, ``cells_removed``
     - 1, 1: the spare flop ``spare_37_SDFHx1``, renamed
       ``u_ingress.stripe_failed$_SDFFE_PP0P_`` where it stands
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 27, where the flow touched 26

Checks left out, each by name in ``--only``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Reason
   * - ``bench``
     - It compares the east port with the reference model of the released
       function. On the patched RTL (``signoff run signoff/rmsc-eco.toml
       --only bench``) it fails exactly the run ``case=errors``
       (``rmsc_tb: mismatch 1 at cycle 15164: packet flag set on an east
       beat``) and passes the other nine, which shows the change at the port.
   * - ``gatesim``
     - The same bench on the netlists.
   * - ``coverage``, ``mutants``
     - They run the same bench against the released function.
   * - ``goals``
     - The locked goals are the bench's figures (rate and latency), which no
       run without the bench measures.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Start (521ed14)
     - After E1
   * - Setup slack, SS, both modes (sign-off)
     - +53.8 ps
     - +53.8 ps
   * - Hold slack, FF, both modes (sign-off)
     - +7.5 ps
     - +7.5 ps
   * - Worst setup and hold slack, router's final report, slow corner
     - +43.9 ps, +20.0 ps
     - +43.8 ps, +20.0 ps
   * - Worst setup and hold slack, router's final report, fast corner
     - +181.4 ps, +8.1 ps
     - +181.4 ps, +8.1 ps
   * - Setup (SS) and hold (FF) at ``u_ingress.stripe_failed``
     - (no register)
     - +389.1 ps, +78.0 ps
   * - Setup (SS) and hold (FF) at ``u_egress.e_stream[22]``
     - (input tied low)
     - +243.4 ps, +79.4 ps
   * - Router markers, DRC
     - 0, not run
     - 0, pass (79 windows)

The start's sign-off slack comes from sign-off's slack check on the start
database. The router's figures come from the final report of each
database, and those of the changed registers from
``build/rmsc/orfs/reports/asap7/rmsc/eco/changed_timing.rpt``.

Two failed sign-offs before
===========================

The first sign-off of E1 failed ``equiv`` and ``rtl`` on one register::

    FAIL  equiv        5 of 6 items passed, 525 s
            fail registers: 1 of 9920 registers' next states differ from the synthesised netlist: e_stream[22]
            note: 1 registers of the synthesised netlist have no partner: u_ingress.stripe_failed
            note: 1 registers of the final netlist have no partner: spare_37_SDFHx1
    FAIL  rtl          5 of 6 items passed, 1739 s
            fail registers: 1 of 9920 registers' next states differ from the RTL: u_egress.e_stream[22]

Both checks pair registers by name, and the spare flop kept its own, so the
new register had no partner and the register that reads it could not be
proved. Naming the flop's output net after the register did not pair them
either (a scratch ``equiv`` on an edited DEF failed alike). The flow now
renames each spare flop that takes a new register after that register, in
place. ``[frozen]`` reads the rename as a flop removed and one added, so
``signoff/rmsc-eco.toml`` lists the spare flops and the new register under
``except``, while ``base_layers`` still holds every cell in its place.

With the rename, the second sign-off paired all 9,921 registers and failed
``equiv`` on the new register itself::

    FAIL  equiv        5 of 6 items passed, 489 s
            fail registers: 1 of 9921 registers' next states differ from the synthesised netlist: u_ingress.stripe_failed

Both earlier runs were stopped once these lines appeared. The cone had been
cut at a routed net that equalled the wanted one on all
16,384 even random patterns, but not where ``beat`` is 511 and a row flag
comes in (``active`` and ``s1_valid`` set, the beat a pixel beat without
the frame flag), a state that such draws give about once in 16,000
patterns. The mapping check passed for the same reason. Drawing a third of the patterns
mostly 1 and a third mostly 0 showed the difference on that database
(``1 changed``), and the flow with those draws cut the cone elsewhere: a
nine-gate patch as before, with an AOI21 and a second NOR2 in place of an
OAI21 and a NAND2. The third sign-off is the one above.

The mapping check was also seen to fail on a bad input: with the NOR2 of
the east flag turned into a NAND2 in ``patch_mapped.v``, ``map_spares.py``
stopped with ``FAIL the patched netlist differs from the new one at 1 end
points: reg:u_egress.e_stream[22]``.

Not checked
===========

- The project's own checks (scan shift, reset, SLVT share, slices, outline,
  footprint) were not run on the changed layout.
- The five left-out checks need a model and bench of the changed function,
  which a rehearsal does not bring.
- E1 ran on the layout of 521ed14, not on the final release 1.2 layout. Run E2
  below did.

E2: on the layout of release 1.2
================================

Run E2 repeated the rehearsal on the layout of release 1.2, in the clean clone
of run S14 (commit 298f3ac, whose final DEF equals that of S13), with the ECO
flow of commit 4ad308f. That commit keeps the start of the frozen check at the
release: the hand-off views of the variant are built by a make run of their
own that points at the variant's results, and in the flow of 298f3ac that run
copied the variant's DEF over ``build/eco/start.def`` and ran the cone
comparison again (``cone_diff: nothing changed``), which stopped it. The
commands were::

    make eco THREADS=5
    make eco-signoff THREADS=5 ECO_SIGNOFF_ARGS=--record

``make eco`` found the same two registers, remapped the cone to the same nine
gates and took ten spares spanning 192.2 x 31.9 um (``spare_37_SDFHx1`` takes
``u_ingress.stripe_failed``). The router left four markers after its first
iteration and none after the second (``router_markers 0``). The ECO sign-off
passed every check it ran::

    PASS  frozen       8 of 8 items passed, 284 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  slack        36 of 36 items passed, 749 s
    PASS  rtl          7 of 7 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 2160 s
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL rmsc-eco (not signed off): 24 passed; not applicable: antenna, rebuilt, levels,
      faults, record; not run: bench, coverage, mutants, gatesim, goals

``--record`` let ``record`` write the ECO's figures instead of failing for a
missing row. Those rows were not committed, because a rehearsal is not a
released ECO. The five checks left out are those of the table above, for the
same reasons. ``lock`` passed here, since the clone lies beside the lock.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (S14)
     - After E2
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 
     - 1, 1, 0, 0
   * - ``nets_rerouted``
     - 
     - 27
   * - Setup slack at SS (sign-off)
     - +53.8 ps
     - +53.8 ps
   * - Hold slack at FF, ``func`` and ``shift`` (sign-off)
     - +5.9 ps, +6.3 ps
     - +6.2 ps, +6.3 ps
   * - Worst setup and hold slack, flow's final report, slow corner
     - +53.4 ps, +15.2 ps
     - +53.4 ps, +15.2 ps
   * - Setup (SS) and hold (FF) at ``u_ingress.stripe_failed``
     - (no register)
     - +401.9 ps, +74.6 ps
   * - Setup (SS) and hold (FF) at ``u_egress.e_stream[22]``
     - (input tied low)
     - +260.9 ps, +76.5 ps
   * - Router markers, DRC
     - 0, pass (79 windows)
     - 0, pass (79 windows)

The worst hold slack in ``func`` rose by 0.2 ps after the change. Its cause
was not traced. The project's own checks were not run on the changed layout.
