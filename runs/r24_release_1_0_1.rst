r24: clean rebuild of r22 and sign-off with the renewed bench
==============================================================

``make views`` on a clean clone of 30f95b0 with an empty build folder, then
``make signoff SIGNOFF_FLAGS=--record`` and ``signoff run --release`` on the
same build after the clone was brought to d5c501f, which adds the renewed
bench and the IR map script. No stage's inputs changed between the two
commits, so no stage ran again (the stage keys kept their contents). The
design files are those of b41aa3a, the design of release 1.0.

Repeat of r22
-------------

Every stage repeated r22 to the figure, at 8 threads as the Makefile pins
them. The lines that the stages print::

  stage cts: 1786 delay buffers in front of single registers that came early
  [INFO RSZ-0032] Inserted 4394 hold buffers.         (tree stage)
  [INFO RSZ-0032] Inserted 5457 hold buffers.         (routing stage)
  stage route: leaf round 0, worst clock pin slew 46.5 ps at TT, 0 drivers stronger
  stage final: SS setup WNS 32.3 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
  stage final: TT setup WNS 246.7 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps
  stage final: FF setup WNS 311.5 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps
  CLOCK TREE PASS: SS insertion 278.9 ps (limit 350), skew 45.1 ps (limit 80)
  CLOCK TREE PASS: TT insertion 220.8 ps (limit 350), skew 37.4 ps (limit 80)
  CLOCK TREE PASS: FF insertion 192.2 ps (limit 350), skew 37.0 ps (limit 80)

The figures that sign-off records are equal to r22's in ``runs/signoff.csv``
(setup 32.263 ps, hold 6.43 ps, power 117.983 mW, 99,171 synthesized cells,
wire length 481,296 um), and sign-off's ``rebuilt`` check found the views of
r24 equal to the committed ones of r22. The static drop is 11.58 mV (1.65%)
on VDD at ``u_fft_bank[1]`` and 12.52 mV (1.79%) on VSS at ``clk_macro_8``,
as in r22.

Stage times on the 15-core machine, with the bench, the mutant proofs and the
hold-buffer reading of r25 running beside the build:

=========  ========  ========
stage      r22 (s)   r24 (s)
=========  ========  ========
synth      182       239
gpl        903       1,274
cts        509       707
route      4,260     4,535
eco        248       246
final      249       245
all        --        7,828
=========  ========  ========

The stages took 2 h 10 min in all (route 76 min), and the sign-off step
57 min more (``signoff run`` 1,111 s, then the project's own checks, of which
``check_views`` took most). The own checks' lines are in
``runs/excerpts/r24_signoff.txt``.

Sign-off with the renewed bench
-------------------------------

::

  PASS  bench        16 of 16 items passed, 80 s
  PASS  coverage     3 of 3 items passed, 148 s
  PASS  gatesim      24 of 24 items passed, 470 s
  PASS  mutants      2 of 2 items passed, 654 s
  SIGNOFF PASS acq: 29 passed; not applicable: frozen, antenna, levels, faults, record

With ``--record`` the record check has nothing to compare, so it counts as
not applicable. ``runs/signoff.csv`` gains the bench's new figures, and the
release run on the same build compares all of them::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults

The renewed bench keeps twelve runs. The new cases are folded into runs that
were there:

======================================  ================  ============================================
case                                    run               r24
======================================  ================  ============================================
decode records of interleaved pages     ``interleave``    245 cycles (I/NAV, bound 256), 377 (F/NAV,
back to back                                              bound 390)
last beat to decode header, page alone  ``interleave``    283 (bound 426), 531 (bound 682)
last beat to Doppler header, page       ``interleave``    1,020 (bound 946), 1,268 (bound 1,202),
alone                                                     listed misses
``res_ready`` low 1 cycle in 4          ``galileo_rate``  518 cycles per candidate (bound 520)
``CAND_MODE`` write swept over a step   ``regs_mbist``    old type up to offset 3, new from offset 4;
0, 16 offsets                                             same-cycle cover 2
``CAND_MODE`` write landing with the    ``regs_mbist``    new type taken, listed miss
first beat after a core reset
======================================  ================  ============================================

Coverage stays at 99.29% of lines and 98.73% of branches, and the mutant check
catches 28 of 30 and 18 of 20 in control logic, with the same four survivors
(runs, r26).

Not run
-------

The clock ECO's reroute path (runs, r23) was not tried again, since no leaf
was listed. The DRC deck ran on the same 77 of 384 windows as before.
