=================================================
S16: first whole sign-off of release 1.3
=================================================

Run S16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit
67ac44a: the layout (the same as run G4), then both sign-off configurations on it, the hold
comparison, the own checks and the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``signoff run signoff/rmsc_1250mhz.toml``
     - SIGNOFF FAIL, 26 passed; failed ``power`` and ``ir``
   * - ``signoff run signoff/rmsc.toml``
     - SIGNOFF PASS, 28 passed
   * - ``make hold-terms``, ``make hold-terms-fails``
     - PASS, 0.51 ps on the 100 worst ends; the router's extraction 2.76 ps, as it must fail
   * - ``make own-checks``
     - FAIL: ``own-spares`` (the other seven passed)
   * - ``make handoff``
     - FAIL: no stand-alone SDC of either functional mode

Three faults, none of them in the layout's timing:

- The bench runs the clock at the design's first period, 909 ps, and sign-off's power
  check of the 1.25 GHz grade refused a workload run at another period than its mode's::

     fail period/clk: the workload case=workload runs clk at 0.909 ns, and the mode func signs it off
     at 0.8 ns; pass the bench that period in power.workload

  ``signoff/rmsc_1250mhz.toml`` now names the workload run with ``+period_ns=0.8``
  (71770ad). ``signoff run --only power,ir`` on the same layout then passed: 82.7 mW at
  800 ps (estimate), 1.44% IR drop.
- The spare check found one logic cell 30.7 um from a complete cluster, against 30 um, at
  (236.4, 35.0) um beside the kernel tables. Its two nearest clusters lay 23 um from it by
  their sites, but the rows there are crowded by the slices, and their cells had spread 13.7
  and 11.3 um along them. A trial with a reach of 23 um gave 61 clusters (610 spares, over
  the 600 of the specification) and the same miss at 31.1 um, and a trial with the spares
  fixed where laid the same 31.1 um. Adding clusters by the laid cells' reach alone gave 65
  clusters at 27 um and 63 at 28.5 um, since the spread clusters left many cells uncovered. The fix (a346e3a) lays each cluster's cells within
  1.1 um of their place in up to fourteen rows before it goes further along its own rows,
  keeps them fixed, and adds a cluster at any logic cell that the laid clusters leave beyond
  28.5 um, measured to their farthest cell as the check does. Placed (run G5 below), the
  check passed with 56 clusters and the farthest cell at 28.2 um.
- The hand-off SDC writer looked for the budget lines in the grade's own file, which only
  sets the period and reads the common file; then it refused the period as a variable. It
  now follows the file it reads and writes the period as a number (56b4dff).

Figures of S16 (both grades on one layout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.25 GHz
     - 1.1 GHz
   * - Setup at SS, hold at FF (sign-off)
     - +42.9 ps, +6.2 ps
     - +151.9 ps, +6.2 ps
   * - Port skew (sign-off's ``port_skew_ns``), clock slew
     - 11.5 ps, 28.9 ps
     - 11.5 ps, 28.9 ps
   * - Power, leakage at TT (estimate)
     - 82.7 mW, 1.40 mW (``--only power,ir``)
     - 72.9 mW, 1.40 mW
   * - IR drop, worst rail
     - 1.44%
     - 1.27%
   * - Placed cells, SLVT share
     - 54,166, 12.4%
     - 54,166, 12.4%

Run G5 is the placement of a346e3a (``make place THREADS=8`` in a branch build):
56 clusters, 560 spares and 112 ties, farthest logic cell 28.2 um from a complete cluster,
placed setup met, 10.5% SLVT.
