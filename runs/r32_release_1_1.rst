r32: release 1.1, the build of record
=====================================

r32 is one build folder, empty at the start, on a clean clone. It carries the
changes of r29 to r31 and the two ECO steps that its own extraction called
for. Sign-off passes, logic power at the workload falls from 41.18 to
35.74 mW, the hold cells from 9,851 to 833 and the cell area by 5.5%.

What was run:

* ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 860758e,
  8 threads. Synthesis to the ECO stage ran once, at that commit, and never
  again, since no later commit changes their keys: synth 244 s, global place
  1,334 s, cts 668 s, route 3,097 s, eco 250 s, in all 1 h 36 min.
* The ECO stage's extraction read hold at FF +1.3 ps (the first flop of
  chain 3 from ``scan_in[3]``, after a loss of 15.6 ps from the global
  routes) and 58 load pins of one peak-search net over the 320 ps slew limit
  at SS. The make was stopped at the start of ``eco_clock``, and the clone
  was moved, in turn, to bc9ee11 (the threshold voltage step), 2ba6240 (RVT
  chain input buffers, and a slew check of each swap) and 98db683 (the slew
  ECO stage, see the specification, Timing closure). At 2ba6240 the stage
  stopped itself, since its check also counted the routing's own violations.
  At 98db683 ``make views`` ran ``eco_clock`` (637 s), ``eco_slew``
  (1,562 s), ``final`` (252 s) and the views.
* The views were committed at 48a60dd, the clone moved there, and
  ``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off step with no stage
  run again. ``signoff run --release`` then ran on the same build with the
  renewed ``runs/signoff.csv``.
* ``make hold_classes``, ``scripts/power_breakdown.py``,
  ``scripts/ir_picture.py`` and ``scripts/layout_picture.py`` on the final
  database and sign-off folder.

Stage lines::

  stage scan: 7 hops between clock branches, 9 branches
  stage cts: 16 delay buffers in front of single registers that came early
  stage cts: 10652 scan flops to RVT
  [INFO RSZ-0032] Inserted 580 hold buffers.
  stage route: 7 scan hops between clock branches, hold margin 24 ps
  [INFO RSZ-0032] Inserted 253 hold buffers.
  stage route: SS setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 29.2 ps, TNS 0.0 ps
  stage route: FF setup WNS 275.5 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
  stage eco: FF setup WNS 277.7 ps, TNS 0.0 ps, hold WNS 1.3 ps, TNS 0.0 ps
  stage eco_clock: 19526 of 21043 SLVT logic cells to LVT
  stage eco_clock: slew violations 58 before the swaps, 50 after; capacitance 0, 0
  stage eco_slew: u_fft/u_peak/net3903 split, 59 of 117 loads to eco_slew_0 (BUFx10_ASAP7_75t_L) at 228.80 91.80 um
  [INFO DRT-0199]   Number of violations = 0.
  stage final: SS setup WNS 24.9 ps, TNS 0.0 ps, hold WNS 22.0 ps, TNS 0.0 ps
  stage final: FF setup WNS 277.9 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps

Verdict::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  CLOCK TREE PASS: SS insertion 289.7 ps (limit 350), skew 59.6 ps (limit 80)
  CLOCK TREE PASS: TT insertion 228.7 ps (limit 350), skew 50.0 ps (limit 80)
  CLOCK TREE PASS: FF insertion 195.9 ps (limit 350), skew 44.8 ps (limit 80)

Before and after
----------------

======================================  =========================  =========================
figure                                  r22 (release 1.0.1)        r32 (release 1.1)
======================================  =========================  =========================
hold cells                              9,851 BUFx2, 718.1 um2     833 HB4xp67, 85.0 um2
single-register delay buffers           1,786                      16
scan hops between clock branches        893                        7
placed cells                            107,384                    96,617
standard-cell area                      13,790.3 um2               13,031.5 um2 (-5.5%)
logic power at the workload (TT)        41.18 mW                   35.74 mW (-13.2%)
clock / sequential / combinational      8.33 / 14.33 / 18.52 mW    5.50 / 13.80 / 16.44 mW
logic leakage (in the groups)           0.29 mW                    0.08 mW
block power, of it macros               117.98 mW, 76.80 mW        112.53 mW, 76.80 mW
setup, func, SS / TT / FF               +32.3 / +246.7 / +311.6    +24.9 / +216.9 / +277.7
                                        ps                         ps
hold, both modes, SS / TT / FF          +16.3 / +10.6 / +6.4 ps    +21.5 / +11.6 / +4.97 ps
insertion, skew SS (own check)          278.9, 45.1 ps             289.7, 59.6 ps
insertion, skew TT (own check)          220.8, 37.4 ps             228.7, 50.0 ps
insertion, skew FF (own check)          192.2, 37.0 ps             195.9, 44.8 ps
clock slew at TT, port skew             42.7 ps, 15.5 ps           39.7 ps, 18.8 ps
static IR, VDD / VSS                    1.65% / 1.79%              1.64% / 1.78%
wire, utilization                       481,296 um, 58.8%          468,762 um, 56.7%
======================================  =========================  =========================

Hold cells of the final database by class (``make hold_classes``, each cell
counted once, in the first class that it reaches):

===============================  ==========  ========
class                            hold cells  area um2
===============================  ==========  ========
input port                       128         13.1
SRAM pin                         1           0.1
scan hop within a clock branch   472         48.2
scan hop across branches         1           0.1
functional register to register  231         23.6
total                            833         85.0
===============================  ==========  ========

The largest contributors to the logic power are the soft-symbol unit
(11.85 mW, CORDIC and delay line), the FFT butterfly (6.50 mW), the clock
tree (5.45 mW) and the ACS array (4.11 mW). The registers' clock pins are
most of the sequential group, and the 4,559 enable registers that rarely
change would save up to about 4 mW with clock gates of their own (r28, an
estimate), which needs an RTL change and was not made.

Hold at FF
----------

Sign-off reads +4.97 ps at FF in both modes, 0.03 ps short of release 1.1's
+5 ps, where the final stage read +5.2 ps. The worst path is the chain input
``scan_in[3]`` to ``u_sum_in/u_soft_symbol/partial[6][48]`` SI, whose input
delay counts from the register nearest the mean clock arrival. The next
worst endpoint reads about +11.8 ps. The RVT chain input buffers took it from
+1.0 ps; a delay cell on that net, placed and routed by the slew ECO's
method, would take it further and was not built in this release.

Notes
-----

* Gate simulation, coverage and mutants ran in the sign-off step on the
  locked bench: 24 of 24 runs, 99.29% of lines and 98.73% of branches, 28 of
  30 mutants and 18 of 20 in control logic.
* The build did not run through in one command, as listed above. Every
  stage before ``eco_clock`` ran once, and the last run of each later stage
  used the inputs that 48a60dd holds, as the stage keys show.
* The macro views are typical only, so the macro paths, the macro power and
  the IR drop are estimates.
* The SLVT share, the scan shift, the four-state run and the views check are
  the project's own checks of the sign-off step, reported in the release
  note.
