=====================================================
K7: the setup arc of scan_en in the timing models
=====================================================

The Liberty views of release 1.4 (run S21) give ``scan_en`` a setup arc of 452.9 ps at SS
and 294.9 ps at FF, against 294.9 and 188.7 ps in release 1.3 (run S17) and 101.8 and 92.5 ps
in release 1.2 (run S14). The integration guide of 1.4 set that arc against the functional
budget of 450 ps at 800 ps and gave ``scan_en`` a setup margin of -389.1 ps, although mode
``func`` holds ``scan_en`` at 0 and only mode ``capture`` times it.

Run K7 timed every end of ``scan_en`` in OpenSTA on the hand-off netlist and SPEF of run S21 at
SS and FF, with a 5,000 ps clock, ``scan_en`` at 0 ps input delay and a 20 ps transition, the
derates of the model's constraints and the false path to ``scan_out``, so that each end's arc is
5,000 ps less its slack. The growth by release comes from the layout logs of runs S14, S16, S17
and S21, their hand-off tables and sign-off's capture reports of S21. Nothing was rebuilt.

Cause
-----

The arc is the data arrival at an end, less that end's clock arrival, plus its setup time. The
worst ends are the chip enables of the line-buffer SRAMs, not the clock gates::

   arc SS  451.63  fakeram_256/ce_in u_linebuf.u_lb5.u_ram/ce_in
   arc SS  427.00  fakeram_256/ce_in u_linebuf.u_lb4.u_ram/ce_in
   arc SS  423.42  fakeram_256/ce_in u_linebuf.u_lb3.u_ram/ce_in
   arc SS  421.81  fakeram_256/ce_in u_linebuf.u_lb0.u_ram/ce_in
   arc SS  395.03  ICG/SE         u_window.u_s8_gate.u_icg/SE
   arc SS  389.73  fakeram_256/ce_in u_linebuf.u_lb2.u_ram/ce_in
   arc SS  380.26  ICG/SE         u_window.u_window_gate.u_icg/SE
   kind SS SDFH/SE        11799 endpoints, worst  353.29 at u_window.s5_column_flag[17]$_DFF_P_/SE
   arc FF  293.33  fakeram_256/ce_in u_linebuf.u_lb0.u_ram/ce_in

The unpadded models read 451.73 ps (SS) and 293.39 ps (FF), within 0.1 ps of these, and the
models' pads add 1.2 and 1.5 ps. The model is right. Sign-off's capture reports of S21 rank the
ends in the same order (``timing/capture/SS/sta.tsv``)::

   slack  max  setup  0  2.276808  u_linebuf.u_lb5.u_ram/ce_in  scan_en
   slack  max  setup  0  2.332928  u_window.u_s8_gate.u_icg/SE  scan_en

At SS the worst path runs through the port buffer and ten ``rebuffer`` cells (416 ps), then
the ``NOR2xp33_ASAP7_75t_L`` of the SRAM wrapper, which holds ``ce_in`` low while ``scan_en`` is
high (146 ps, 268 ps slew), and meets an SRAM clock that the clock plan leads::

    20   36.51   77.61   54.00  415.89 v rebuffer6813/Y (BUFx5_ASAP7_75t_L)
     1    7.48  268.22  143.51  559.40 ^ _059050_/Y (NOR2xp33_ASAP7_75t_L)
                201.22    2.65  562.05 ^ u_linebuf.u_lb5.u_ram/ce_in (fakeram_256x128)
                          1.97 5160.42 ^ u_linebuf.u_lb5.u_ram/clk (fakeram_256x128)
                        -50.00 5110.42   library setup time

That gives 562.05 - 160.42 + 50.00 = 451.63 ps. The clock gate ``u_window.u_window_gate``
gives 402.79 - 82.96 + 60.43 = 380.26 ps. A walk of the hand-off netlist finds 552 buffers and
inverters on ``scan_en`` (538 ``rebuffer``, 11 ``load_slew``, 2 ``hold`` and the port buffer),
with its 11,889 loads spread over levels 1 to 14. The 58 spare flops hang on branches of the
port buffer that do not feed the worst path.

Release 1.2 timed ``scan_en`` in the layout in one 909 ps cycle after 450 ps outside, which
left the arc about 169 ps (909 - 30 - 260.2 - 450), and the layout's setup repair worked on it
(run S13's repair log names ``u_window.u_s8_gate.u_icg/SE`` as its worst end in one pass).
Commit 3bf46de, in 1.3, gave ``scan_en`` four cycles in ``constraints/rmsc_flow.sdc``, because
one cycle at 800 ps leaves the arc about 64 ps (800 - 30 - 256.1 - 450). With 2,750 ps no path
from ``scan_en`` comes near a violation, so the repair only mends slew, capacitance and fanout
on it, and its delay is whatever the placement leaves. Runs S16 and S17, with the same RTL and
flow, read 326.9 and 294.9 ps.

Release 1.4 rose by 158.0 ps at SS. Its SLVT tree clocks ``u_lb5`` at 188.9 ps at SS at the tree
step, against 267.4 ps in S17 (layout logs), and an earlier clock adds as much to the arc at the
same data delay::

   SRAM clocks: u_linebuf.u_lb5.u_ram    slow at  267.4 ps, registers at  316.5 ps (174), lead  49.1 ps   (S17)
   SRAM clocks: u_linebuf.u_lb5.u_ram    slow at  188.9 ps, registers at  241.3 ps (174), lead  52.3 ps   (S21)

The rest of the rise, about 80 ps, is data delay on the untimed tree. S16 clocked ``u_lb5`` at
199.4 ps, within 11 ps of 1.4, and read 126 ps less, so 1.4's tree is slower than either layout
of 1.3. Run S19 gives mode ``capture`` on the layout of 1.3 as +2,319.6 ps at a clock gate's test
enable, so the SRAM enables probably overtook the clock gates in 1.4. The gates near the root
moved earlier by a similar amount (run K6 gives ``u_window.u_window_gate`` its clock at 178.2 ps
at SS in S17, K7 reads 83.0 ps, early and derated, in S21), so the split holds for either end.

Fix
---

The arc is the real cost of the four-cycle exception, and neither the model nor the layout is at
fault. Mode ``capture``, the proof of that exception, leaves it 2,276.8 ps at SS. The fault was
the port timing table, which counted ``scan_en`` in mode ``func``. The base layout of 1.4 stays
as it is.

``scripts/port_timing.py`` takes ``--mode NAME GROUPS SLOW_SDC FAST_SDC`` and counts those groups
against that mode's SDCs, and ``scripts/handoff.mk`` names mode ``capture`` for ``scan_en``. The
table reads the budgets of SDCs that name all inputs but one (``delete_from_list``), and fails
when a group's mode holds one of its ports by case analysis. By hand on the views of S21::

   scan_en   capture  Setup                 2000         452.9    294.9    2260.9          2516.3
   scan_en   capture  Hold                  0            182.2    112.4    31.6            17.8

The other ten rows are those of the table of S21. Sign-off reads 15.9 ps (SS) and 7.0 ps (FF)
more at the worst ends, because the margins leave out the driver on ``clk``. Each bad input
failed with exit 1::

   FAIL  .../rmsc_func1250_slow.sdc: scan_en is held by case analysis, give the mode that times it with --mode
   FAIL  .../rmsc_shift_slow.sdc: scan_en is held by case analysis, give the mode that times it with --mode
   FAIL  --mode capture: no port group scan_enable
   FAIL  --mode shift: port group scan_en already counts in mode capture
   FAIL  .../capture_no_max.sdc: no max budget for scan_en

The first is the old command line without ``--mode``, the last a capture SDC without its ``-max``
input delay. A missing SDC ends in Python's ``FileNotFoundError``. The integration guide gives
``scan_en`` a table of its own in mode ``capture`` (Port timing) and the cause of its arc (Scan).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.2 (S14)
     - 1.3 (S17)
     - 1.4 (S21)
   * - ``scan_en`` in the layout's constraints
     - one cycle of 909 ps
     - four cycles of 800 ps
     - four cycles of 800 ps
   * - Setup arc at SS, FF (hand-off table)
     - 101.8, 92.5 ps
     - 294.9, 188.7 ps
     - 452.9, 294.9 ps
   * - Setup margin in the table at SS
     - +67.0 ps (``func``, 909 ps)
     - -311.6 ps (``func``, 800 ps)
     - -389.1 ps (``func``, 800 ps), now +2,260.9 ps (``capture``)
   * - Capture setup slack at SS (sign-off)
     - no mode ``capture``
     - +2,319.6 ps, clock gate (run S19)
     - +2,276.8 ps, ``u_lb5`` enable
   * - ``u_lb5`` clock at SS, tree step (layout log)
     - 188.5 ps
     - 267.4 ps
     - 188.9 ps
   * - Mean register insertion at SS (sign-off)
     - 241.9 ps
     - 314.8 ps
     - 238.9 ps
   * - Flops on ``scan_en`` (layout log)
     - 9,920
     - 11,741
     - 11,799, 58 spare

Not checked
-----------

The layouts of 1.2 and 1.3 were not at hand, so their worst ends and the split of the 1.4 rise
between clock and data delay rest on the tree-step SRAM clocks and run S19's capture figure.
``make handoff`` was not rerun; the table ran by hand on the views of S21, with the command line
that ``make`` expands. The hold arc of ``scan_en`` (269.1 ps at SS in 1.3, 182.2 ps in 1.4) was
not traced.
