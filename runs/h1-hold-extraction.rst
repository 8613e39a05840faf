=====================================================
H1: hold at FF, the flow's timing against sign-off's
=====================================================

Release 1.1 carried a second routed hold pass at 12 ps on data ends, because sign-off read a
path across two clock branches 3.7 ps worse than the router did (run S9). That pass added
640 hold buffers (1,086 in all). Run H1 looked for the cause on the 100 worst hold ends at FF
in mode ``func``, whose shift-mode counterparts are the same ends at the same slacks.

Method
------

``make hold-terms`` takes the 100 worst hold ends from sign-off's timing facts
(``timing/func/FF/sta.tsv``) and reports the worst path to each in two sessions:

- sign-off's reading, in an open timing session on sign-off's own database and
  ``parasitics/FF.spef`` with the FF libraries alone. It must give sign-off's slack on every
  end to 0.05 ps (it gives them to 0.005 ps);
- the flow's final timing, in the router's timing session as the flow loads it: both corners
  defined, the SS and FF libraries, one parasitics file read into each corner.

``scripts/hold_terms.py`` splits each path into the launch clock arrival, the data delay, the
capture clock arrival and the check (hold time, uncertainty, pessimism removal), and lists
the wires whose delay differs most. The bound is 1 ps on the slack of every end.

Cause
-----

Each possible cause was tried in a session of its own on the layout of release 1.1 (run S11):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Session (router's timer unless named)
     - Largest slack difference
     - Mean
   * - Two corners, sign-off's parasitics in each
     - 0.74 ps
     - +0.12 ps
   * - One corner, sign-off's parasitics
     - 0.74 ps
     - +0.12 ps
   * - One corner, sign-off's parasitics, open timer
     - 0.005 ps
     - 0.00 ps
   * - One corner, the router's extraction (``6_final.spef``)
     - 4.49 ps
     - +1.46 ps
   * - Two corners, the router's extraction (as the flow read it)
     - 4.49 ps
     - +1.46 ps
   * - Two corners, the router's extraction with its other engine versions or ``-lef_res``
     - 3.0 to 3.8 ps
     - +0.9 to +1.3 ps

Loading two corners changes nothing: each corner takes its own copy of the parasitics and
gives the same fast-corner figures as a session of one corner. The libraries do not differ
either. Sign-off's copy of the clock gate's view only drops the ``when`` of its clock arc, which
makes no difference to these ends. The cause is the extraction. The router's own extractor
spreads the resistance of a net differently from the extractor that sign-off runs. On the trunk net
``clknet_0__011424_`` the total capacitance agrees to 2% (27.2 against 27.8 fF), but the delay to
each load does not. On release 1.1 the data
delay read 0.81 ps longer on average (up to 2.2 ps), and clock branches read up to 1.9 ps
early or late on such trunk nets. The
remaining 0.74 ps lies in the router's timer on the buffers that drive the SRAM clock pins
(capture term of the SRAM write-data ends); the open timer gives sign-off's figure there.

Fix
---

The routed repair now mends setup and limits on the router's extraction, as before, but
leaves hold to a loop that writes the layout, extracts it with the open extractor as sign-off
does (``scripts/extract_rc.tcl``), reads that file into both corners and repairs hold at one
aim, ``ECO_HOLD_MARGIN`` = 6 ps, for every end (``tools/eco_routed.tcl``, at most three rounds).
The final report reads the same extraction. The second pass at 12 ps is gone, and scan links
take the same aim as data ends. ``repair_timing -hold`` gets the setup margin, since without it
a delay cell on the ``scan_en`` path into ``u_lb1`` took setup at SS down to 12.1 ps in the
first trial.

Result
------

The H1 build is commit 206ca0a's flow on the release 1.1 netlist, made with
``make layout THREADS=8``, then ``signoff run --only slack,electrical,clocks``. All three
checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - S11 (1.1)
     - H1
   * - Largest slack difference, 100 worst ends
     - 4.49 ps
     - 0.76 ps
   * - Mean slack difference
     - +1.46 ps
     - +0.04 ps
   * - Hold at FF, sign-off / flow
     - +7.7 / +8.1 ps
     - +6.0 / +6.0 ps
   * - Setup at SS, sign-off
     - +40.4 ps
     - +40.4 ps
   * - Hold buffers, of them on scan links
     - 1,086, 16
     - 397, 13
   * - Placed cells
     - 50,539
     - 49,850

After the fix the terms agree to 0.1 ps, except the SRAM capture term (up to 0.7 ps)::

    term launch   mean  +0.04 min  +0.00 max  +0.10 ps
    term data     mean  +0.01 min  -0.10 max  +0.10 ps
    term capture  mean  +0.01 min  -0.70 max  +0.10 ps
    term check    mean  -0.00 min  -0.10 max  +0.10 ps
    term slack    mean  +0.04 min  -0.04 max  +0.76 ps
    PASS: largest slack difference 0.76 ps over 100 ends, bound 1.0 ps

``make hold-terms-fails`` runs the same comparison with the router's own extraction of the H1
layout and fails as it should (2.84 ps). Mode ``shift`` was not compared in a session of its
own: the open timer finds no shift-mode path to a ``D`` pin that sign-off times. The check
requires instead that shift mode's 100 worst ends are the same, at slacks within 0.05 ps,
which held in S11 and H1. The 0.76 ps left in the router's timer is not removed. It lies on
SRAM ends, which were not among the worst.
