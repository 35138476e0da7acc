r34 and r35: the repaired RTL, laid out again
=============================================

Three repairs of the RTL changed a block that had been laid out (RTL freeze
in the README), so the block was laid out again from an empty build folder.
r34 built the layout and the views that were then committed; r35 is the
build of record, one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of one commit, never moved. Sign-off passes, and hold at FF rises from
+4.97 to +10.0 ps.

The repairs
-----------

* Input stage (35b15b7). A step 0 whose candidate's buffers were still held
  waited in the skid buffer's head register, and it took ``CAND_MODE`` and
  counted as open (``FLIGHT``, and so the self-test's drops) only when it
  left, a cycle or more after its accept at the port. Each beat now carries
  the type and Galileo bit of its candidate from the accept cycle, and the
  open event follows the port accept. The bench's ``same_cycle_step0`` check
  is met and leaves the listed misses.
* Soft symbols (f08665f). The next beat's average was read a stage early, or
  forwarded from the update stage, and neither path saw ``CAND_CLEAR``, so
  with beats of the candidate at one a cycle the clear of the average was
  lost. The early read now loads zero when its candidate is cleared.
* Register port (82c0c10). The ``reg_clk`` side acted on ``reg_rst_n`` three
  edges after the pin fell, and after a reset of two or three cycles the
  acknowledge of the abandoned access set ``cfg_ack`` and loaded
  ``cfg_rdata`` after the pin had risen. The port reset synchronizer now
  clears at once and releases through its two flops (``DFFASRHQNx1``, the
  only flops off the scan chains), and the ``reg_clk`` side stays in reset
  until the core side has been reset.

Each repair has a bench test that fails on the RTL before it (84a827c) and
passes after, at 32 and 16 butterflies:

======================  ============  ===================================================================
test                    run           failing lines on 84a827c
======================  ============  ===================================================================
waiting step 0, mode    regs_mbist    decode header gives type 1, the page was sent with type 0;
                                      48 of 120 bits decoded wrong
waiting step 0, count   regs_mbist    FLIGHT read 1, expected 2; DROP_COUNT read 1, expected 2
clear in flight         drift         18 of the bits of steps 77 to 199 decoded wrong
port reset sweep        resets        84 points, 56 misses (every point of the 2- and 3-cycle resets):
                                      cfg_rdata not zero, cfg_ack with no access of the host
======================  ============  ===================================================================

What was run
------------

* r34: ``make views`` on a clean clone of 82c0c10 (the repairs), 8 threads.
  Its ECO stage's extraction read hold at FF -5.9 ps from ``scan_in[11]`` to
  the first flop of chain 11 (``u_traceback/word[15]``), -1.9 ps with the
  RVT chain input buffer of ``eco_clock``. Swapping the port buffers for
  hold cells instead was tried on that extraction: ``HB1xp67`` gave +26.9 ps
  worst, ``HB2xp67`` broke the 320 ps slew limit at SS on six port nets (up
  to 563 ps). The slew ECO stage was given a delay cell ahead of the first
  flop of each chain under 15 ps at FF (ae795d9, specification, Timing
  closure), the make was stopped after ``eco_clock``, the clone moved to
  ae795d9, and ``make views`` ran ``eco_slew``, ``final`` and the views.
  The views were committed at 0fac6a7. ``make signoff`` on r34's build at
  0fac6a7 passed every check but ``record``, which holds the figures to
  r32's ``runs/signoff.csv`` (excepted endpoints 320 against 312, since the
  reset synchronizer's clear adds paths under the reset's bound).
* r35: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0fac6a7,
  an empty build folder, 8 threads, with no stop. Stage times: synth 214 s, global place 1,212 s, cts 511 s,
  route 3,743 s, eco 299 s, eco_clock 747 s, eco_slew 1,902 s, final 298 s
  (CI ran beside the routing and slowed it).

Stage lines of r35::

  stage scan: 7 hops between clock branches, 9 branches
  stage cts: 0 delay buffers in front of single registers that came early
  stage cts: 10573 scan flops to RVT
  [INFO RSZ-0032] Inserted 441 hold buffers.
  stage route: 7 scan hops between clock branches, hold margin 24 ps
  [INFO RSZ-0032] Inserted 358 hold buffers.
  stage route: SS setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 17.5 ps, TNS 0.0 ps
  stage route: FF setup WNS 280.2 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
  stage eco: FF setup WNS 300.0 ps, TNS 0.0 ps, hold WNS -6.1 ps, TNS -6.2 ps
  stage eco_clock: 18220 of 20017 SLVT logic cells to LVT
  stage eco_slew: 0 nets over 300.0 ps at SS
  stage eco_slew: scan_in[1] reads 3.1 ps of hold at FF at u_sum_in/u_soft_symbol/partial\[7\]\[5\]$_DFFE_PP_
  stage eco_slew: scan_in[11] reads -2.1 ps of hold at FF at u_traceback/word\[15\]$_DFF_P_
  stage eco_slew: eco_scan_delay_11 (HB1xp67_ASAP7_75t_R) ahead of u_traceback/word\[15\]$_DFF_P_ at 122.58 24.30 um
  [INFO DRT-0199]   Number of violations = 0.
  stage final: SS setup WNS 25.0 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps
  stage final: FF setup WNS 296.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

Verdict of r35::

  SIGNOFF PASS acq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  CLOCK TREE PASS: SS insertion 294.7 ps (limit 350), skew 64.7 ps (limit 80)
  CLOCK TREE PASS: TT insertion 233.2 ps (limit 350), skew 52.0 ps (limit 80)
  CLOCK TREE PASS: FF insertion 199.8 ps (limit 350), skew 44.6 ps (limit 80)
  CHECK VIEWS PASS: LEF, Liberty at SS, TT, FF and SDC of func, shift match the routed design (tolerance 0.5 ps, at outputs plus the pin's wire delay)
  SLVT PASS: share 2.80%, limit 32.0%
  SCAN SHIFT PASS: 16 chains, 759 shifts
  FOUR-STATE PASS

The whole ``make signoff`` took 3 h 33 min.

Before and after
----------------

======================================  =========================  =========================
figure                                  r32 (release 1.1)          r35 (repaired RTL)
======================================  =========================  =========================
synthesized, placed cells               99,171, 96,617             98,884, 96,386
standard-cell area                      13,031.5 um2               13,036.0 um2
hold cells                              833 HB4xp67, 85.0 um2      922 HB4xp67, 94.1 um2,
                                                                   and 2 HB1xp67 delay cells
setup, func, SS / TT / FF               +24.9 / +216.9 / +277.7    +25.0 / +201.4 / +295.9
                                        ps                         ps
hold, both modes, SS / TT / FF          +21.5 / +11.6 / +4.97 ps  +25.8 / +22.0 / +10.0 ps
insertion, skew SS (own check)          289.7, 59.6 ps             294.7, 64.7 ps
insertion, skew TT (own check)          228.7, 50.0 ps             233.2, 52.0 ps
insertion, skew FF (own check)          195.9, 44.8 ps             199.8, 44.6 ps
clock slew at TT, port skew             39.7 ps, 18.8 ps           39.9 ps, 21.8 ps
logic power at the workload (TT)        35.74 mW                   35.71 mW
clock / sequential / combinational      5.50 / 13.80 / 16.44 mW    5.47 / 13.84 / 16.40 mW
static IR, VDD / VSS                    1.64% / 1.78%              1.64% / 1.75%
SLVT share                              2.46%                      2.80%
wire, utilization                       468,762 um, 56.7%          465,250 um, 56.7%
bench cycles per candidate              518                        518
======================================  =========================  =========================

Hold cells of the final database by class (``make hold_classes``): input
port 189, SRAM pin 0, scan hop within a clock branch 503, scan hop across
branches 0, functional 230. The two delay cells of the slew ECO are not
repair buffers and are not in these classes.

Notes
-----

* CI on a clean clone of b943e54 (repairs and tests, before the floorplan
  check knew of the new synchronizer) failed in its last step::

    FAIL 2 flops at the floorplan have no scan twin
    check_floorplan: 1 failures

  The two are the ``reg_rst_n`` synchronizer's ``DFFASRHQNx1``, which the
  kit cannot scan. The check now allows exactly those two and still fails on
  any other plain flop, shown by ``check_floorplan_bad`` on an added
  ``DFFHQN`` (7284756). CI then passed on a clean clone of 0fac6a7 in
  2,163 s with an empty home, beside r35's routing.

* r35 repeats r34 exactly, as a build at a fixed thread count does:
  every stage line of r35 equals r34's, and the two final DEFs are equal
  line for line, so the views that 0fac6a7 commits are r35's.
* The delay cells of the slew ECO serve chains 1 and 11, whose hops read
  3.1 and -2.1 ps at FF on the ECO stage's extraction; hold at FF is +10.0 ps
  at sign-off.
* Gate simulation, coverage and mutants ran in the sign-off step: 24 of 24
  runs, 99.29% of lines and 98.74% of branches, 28 of 30 mutants and 18 of
  20 in control logic, with the same four survivors as r26.
* The macro views are typical only, so the macro paths, the macro power and
  the IR drop are estimates.
* Weaknesses of the new tests: the clear-in-flight test fails on the old RTL
  only because its register access returns by about beat 61, before an
  average that missed the clear would recover (about step 110), and steps 0
  to 76 of its page are not checked; the port reset sweep catches the old
  RTL through the bench's monitor of ``cfg_ack`` and ``cfg_rdata``, since
  its host samples 1 ns after each edge and never takes the stale
  acknowledge itself, and it starts no reset before the capture edge.
