===========================================
S6: clean-checkout sign-off and the record
===========================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clean clone of
commit 895d3f7 with an empty ``HOME``: synthesis to GDS, the whole
``signoff run signoff/rmsc.toml -j 10 --record``, ``make own-checks`` and
``make handoff``. Commit 895d3f7 differs from the layout of run C3 only in
the aim of the routed repair at hold (8 ps instead of 7), which added 19 hold
buffers.

Excerpt of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (report.json)
     - C3
     - S6
   * - Setup slack SS, hold slack FF, both modes
     - +29.8 ps, +5.0 ps
     - +29.8 ps, +5.0 ps
   * - Placed cells, hold buffers, cell area
     - 46,601, 359, 7,162.8 um2
     - 46,620, 378, 7,163.9 um2
   * - Power at TT on the workload
     - 69.39 mW (estimate)
     - 69.39 mW (estimate)
   * - Wire length, vias
     - 488,249 um, 499,113
     - 488,256 um, 499,191
   * - Die area (goal 37,035 to 37,036 um2)
     - 37,035.5 um2
     - 37,035.5 um2

The worst hold at FF is still +5.000 ps on ``u_ktable.u_kt0.u_ram/wd_in[201]``
from ``u_config.g_chunk[12].chunk_data[9]``, a path without hold buffers.
The router's extraction reads it at +8.2 ps: its SRAM clock arrives 2.2 ps
earlier and its data 1.0 ps later than in sign-off's extraction, so the
raised aim did not reach it. The project's own checks passed (SLVT 10.9%,
46,620 placed cells, -6.8% from the planned 50,000) and ``make handoff``
wrote and read back every view. The renewed runs/signoff.csv is committed
with this record; the release run on a clean checkout of that commit is S7.
