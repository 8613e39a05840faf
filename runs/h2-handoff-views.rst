===================================================
H2: hand-off views against sign-off, layout of S17
===================================================

Release 1.3's hand-off read back hold in mode ``shift`` at FF as +8.5 ps, where sign-off
reads +6.2 ps on the same layout. Run H2 traced the difference on the layout of run S17, fixed
the views, added mode ``capture`` to them and compared every view's worst port slacks with
sign-off's. It is ``make handoff THREADS=4`` and ``make handoff-compare handoff-compare-fails``
on a clean clone of commit 24a1fa7, with ``build/rmsc`` pointing at the layout of S17 (its stage
stamps unchanged, so nothing was rebuilt). Sign-off's figures come from S17's runs of both grades
and, for mode ``capture``, from ``signoff run --only slack`` of each grade on the same DEF.

Cause
-----

The SPEF, netlist and derates of the views were not the cause: the hand-off SPEF at FF is
sign-off's ``parasitics/FF.spef`` byte for byte apart from its date, and mode ``func`` read
sign-off's +6.2 ps. In mode ``shift`` the read-back found no path at all to sign-off's worst
hold end, ``u_window.s8_tap_pixel[11]/D``, and ``check_setup`` named 20,897 unconstrained ends.
Its worst hold, +8.5 ps at ``u_interp.s20_pixel[16]/SI``, lay on a register that no clock gate
feeds. The shift SDC holds ``scan_en`` at 1, which holds the test enable ``SE`` of all 70 clock
gates at 1. The kit's ``ICGx1_ASAP7_75t_L`` gives its falling ``CLK`` to ``GCLK`` arc the
condition ``ENA + !ENA * SE``, and where such a condition holds, OpenSTA drops the arcs that have
none, the rising arc among them. At the gate of ``s8_tap_pixel`` the read-back had::

   u_window.u_s8_gate.u_icg/SE sim 1
   u_window.u_s8_gate.u_icg/GCLK (clk v) r ---:--- f 2603.94:2618.49

so no rising edge reached any register behind a gate. Sign-off reads a copy of the kit's view
without that condition, and times those registers.

A second, smaller term was the reference register. The SDCs were written in the router's
timing session, whose ``at_mean_arrival`` picked ``u_window.taps[114]`` at FF (173.54 ps early)
where sign-off picks ``u_interp.s20_half_sum[1][1][7]`` (174.43 ps). Every port's hold budget
moved by 0.89 ps, so ``rst_n`` hold read 17.72 ps against sign-off's 18.61 ps and ``e_stream``
output hold 0.9 ps too high. At SS the two sessions chose ``u_window.s5_window_pixel[450]`` and
``u_window.s6_tap_pixel[183]``.

Fix
---

The SDCs are now written in OpenROAD on the hand-off netlist and SPEF, the timer that sign-off
runs, so each names sign-off's register. In a mode that holds a clock gate's ``SE`` at 1, the
stand-alone SDC holds those ``SE`` pins at 0 by name, right after the ``scan_en`` line: with
``ENA`` unknown the gate passes the rising edge. The timer warns once for each pin (STA-1521),
which the read-back accepts on clock gates alone. A read-back now fails on any unconstrained end
or unclocked register, and reports its worst port paths. Mode ``capture`` joined the views.

The timing models are read in a parent that holds the block alone, under every SDC of their
corner. They start the clock tree from an ideal ramp at ``clk``, and behind the
``BUFx4_ASAP7_75t_L`` that the SDCs put on ``clk`` the clock reached ``clkbuf_0_clk`` about 2 ps
later than in flat timing. At SS, early, the parent gave 17.5 ps through the driver and the
model 44.2 ps from a 40 ps ramp on to ``clkbuf_0_clk/Y``, against 59.8 ps in flat timing. The
models' checks matched OpenSTA under the model's own conditions to 0.1 ps (``scan_in[7]`` setup
-92.82 against -92.86 ps at 40 and 10 ps transitions), so the error lies at the pin. Unpadded,
the models read input setup 2.40 ps (SS) and 2.30 ps (FF) too high, and output hold 2.16 to 2.80
ps too high, which worse input hold paths hid from the worst port.

Each model's checks on inputs, its clock-to-output arcs and its arcs from inputs to outputs are
now padded, setup and hold apart, by the most that its worst path of that kind read above the
netlist's under any mode. The arcs from inputs to outputs count apart, because in mode ``capture``
the worst output hold runs from ``scan_en`` to ``scan_out`` through a combinational arc:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Model
     - Input setup
     - Input hold
     - Clock to output, setup
     - Clock to output, hold
     - Input to output, setup
     - Input to output, hold
   * - SS
     - +2.40 ps
     - 0
     - 0
     - +2.42 ps
     - 0
     - +2.18 ps
   * - FF
     - +2.30 ps
     - +0.20 ps
     - 0
     - +2.16 ps
     - 0
     - +2.80 ps

After the pads every kind of path in every mode reads at most 0.14 ps above the netlist
(``e_stream`` hold at FF 49.63 against 49.52 ps), because the constraints derate an early arc by
0.95 and so take 95% of its pad.

OpenROAD's own ``write_timing_model`` was tried in place of the router's and read setup 17 ps
and hold 24 ps too high at SS, so the router still writes the models.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (shift, FF)
     - Sign-off
     - Release 1.3 views
     - H2 views
   * - Worst hold, netlist read-back
     - +6.2 ps
     - +8.5 ps
     - +6.2 ps
   * - Unconstrained ends
     - 0
     - 20,897
     - 0
   * - Worst port hold
     - +18.61 ps
     - +17.72 ps
     - +18.61 ps
   * - Reference register, early clock
     - 174.43 ps
     - 173.54 ps
     - 174.43 ps

``make handoff-compare`` passed: of 48 view slacks none lay above sign-off's by more than
0.01 ps. The netlist views read sign-off's port slacks to 0.01 ps in every mode and corner, and
the models lie up to 3.5 ps below them (integration guide, Views against sign-off)::

   Grade  Mode     Corner  Setup sign-off  netlist          model            Hold sign-off  netlist        model
   1250   func     SS      90.54           90.54 (+0.00)    90.54 (+0.00)    43.37          43.36 (-0.01)  40.55 (-2.82)
   1250   shift    FF      2838.23         2838.23 (+0.00)  2837.73 (-0.50)  18.61          18.61 (-0.00)  16.70 (-1.91)
   1250   capture  FF      902.68          902.68 (+0.00)   899.17 (-3.51)   13.40          13.40 (-0.00)  13.40 (-0.00)
   HANDOFF COMPARE PASS

``make handoff-compare-fails`` raised the shift hold at FF by 2.3 ps, as release 1.3's views
read it, and then removed a model read-back; the comparison failed on both::

   FAIL  1250 shift FF hold: the netlist view reads 20.91 ps, 2.30 ps above sign-off's 18.61 ps (rst_n to u_reset.rst_n_q$_DFF_P_/D)
   FAIL  1100 func SS: .../compare_bad/work/read_model_func1100_slow.log: missing

``make handoff`` took 1,505 s against 523 s before, on the same machine with other jobs
running. The SDC sessions now link the netlist and find the reference register in OpenROAD
(about 2 minutes each, eight of them), and each read-back lists every end's worst path.

Not checked
-----------

The models are padded and checked at the worst path of each kind alone, not port by port. Mode ``capture`` at 1.1 GHz was signed off with ``--only slack``.
``make hold-terms`` compares mode ``shift`` by its 100 worst ends alone, because the open timer
found no shift path to a ``D`` pin (run H1); that is the clock gate's condition above, and the
check was left as it is.
