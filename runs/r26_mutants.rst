r26: the four surviving mutants
===============================

The mutant check on the released sources (commit 30f95b0), read at the start
of r26, catches 28 of the
30 mutants drawn over all modules and 18 of the 20 in control logic, against
bars of 26 and 14::

  PASS  mutants      2 of 2 items passed, 184 s
    note: survivor 2 (all): rtl/acq_result_out.sv:87: u_result_out.record_len[1] stuck at 1 in '6'(i) < record_len[5:0]' ...
    note: survivor 11 (all): rtl/acq_survivor.sv:61: u_survivor.rst_q stuck at 0 in '!rst_q', in the logic of u_sum_in.page_ready
    note: survivor 95 (control): rtl/acq_symbol_fetch.sv:79: u_survivor.u_symbol_fetch.page_take stuck at 0 ... word_count
    note: survivor 106 (control): rtl/acq_wipe.sv:144: u_wipe.start inverted as the condition of 'if (start) begin' ... last_word

The command's own proofs were undecided after their time limit. In r26 we
proved three of the survivors equivalent to the design with sby, and showed
that the fourth is a real fault that the check's start state hides. One of the
three proofs did not repeat in r27 (Repeat, below), and since r33 it decides on
every run (Decided proof, below). The bench
and the draw are unchanged.

Proofs
------

``make mutant_proofs`` runs ``tests/formal``. ``mutate.py`` writes a copy of
``rtl/`` into ``build/formal`` with one mutant applied, and each ``.sby`` file
compares that copy with the design (a miter of two instances on the same
inputs, every output asserted equal) or proves a rule of one unit. Every
proof starts from zeros, as the command's own proofs do, with ``scan_en`` held
at 0 as the ``[[inserted]]`` table of the sign-off configuration holds it. The
macros are outside the units, so their pins are compared as outputs and their
read data are free inputs.

A proof at unit level assumes something about the unit's inputs only where a
second proof shows it on the unit that drives them, so each chain below ends
at the block's ports:

* ``acq_result_out`` mask (survivor 2). The miter assumes that a decode
  record offered by the trace-back has a length of at most 512 and no 1 above
  step L-1. ``trace_rules.sby`` proves that on ``acq_traceback``, assuming
  lengths of 16 to 512 on its input, ``length_rules.sby`` proves that range on
  ``acq_survivor``'s output from the same range on its input, and proves the
  range on ``acq_sum_in``'s output with no assumption. The mask and the
  trace-back's clear of the record are each redundant while the other is
  there.
* ``acq_survivor`` reset in ``page_ready`` (survivor 11). The survivor miter
  shows every output equal, except ``page_ready`` while the registered reset
  is high. The ``acq_sum_in`` miter gives each copy its own ``page_ready``,
  equal outside that reset cycle, and shows every output equal. Both units
  take ``unit_rst`` and register it once, as the miters do. A page taken in
  the reset cycle only loads ``word_count``, ``last_step`` and
  ``row_address`` of the fetch, and the next page loads them again.
* ``acq_wipe`` ``last_word`` (survivor 106). The miter assumes the three rules
  of the hand-off from the trace-back: ``wipe_valid`` is low in the first
  cycle, ``wipe_len`` does not change in a cycle in which ``wipe_valid`` is
  high, and ``wipe_valid`` stays high until ``wipe_ready`` unless a reset
  intervenes. ``trace_rules.sby`` proves them on ``acq_traceback`` with no
  assumption.

The trace-back passes its gated clock to the re-encoder, so its proofs model
the clock gate's latch and run with two clock phases per cycle. The survivor
and input-stage miters read each gated flip-flop as one on ``clk`` with the
gate's enable, which the latch makes exact. The decode record rule and the
survivor miter need invariants of their own (a shift count tied to the read
counter, and the list of registers that may differ), which sby proves by
induction together with the property.

Each set-up is also run on a mutant that the bench kills, and must fail. The
survivor miter fails on survivor 95 as well. The bench check on a scratch copy
with each of these mutants (r26)::

  result_out_polarity  FAIL bench 6 of 16   decode record 0 of workload, beat 0: ... data 0000000018080001
  traceback_busy       FAIL bench 7 of 16   decode record 0 of phases, beat 0: ... data 000000000803d011
  traceback_length     FAIL bench 6 of 16   decode record 0 of workload, beat 0: ... data 000000000807e001
  survivor_length      FAIL bench 7 of 16   decode record 1 of phases, beat 0: ... data 00000000080bd011
  sum_in_short         FAIL bench 15 of 16  decode record 2 of drops, beat 0: ... data 0000000010f03c31
  sum_in_owner         FAIL bench 15 of 16  watchdog: test drops still running after 120000 clk cycles
  fetch_word_done      FAIL bench 6 of 16   decode record 0 of workload, beat 1: ... data 8549148549123eb3
  wipe_bank_busy       FAIL bench 6 of 16   watchdog: test workload still running after 60000 clk cycles

``traceback_length`` (the record's length less 8), ``survivor_length`` (bit 9
of the length set) and ``sum_in_short`` (no page too short) are our own. The
others follow mutants 29, 100, 94, 102 and 14 of the command's draw, 29 as an
inverted load of ``record_polarity``.

Survivor 95
-----------

``word_count`` has no reset and is loaded only when a page is taken, so the
mutant keeps its power-up value and the reads of a page stop when the word
index reaches it. The bench check starts from zeros, where every page waits
for a word that is never read. The mutant check starts its runs from all ones
(``+verilator+rand+reset+1``), where 127 words are more than a page of 512
steps ever reads (64 and at most two ahead). The extra reads are refused when
the input writes and only fill the word buffer, which the next page empties.
The bench of the same scratch copy, run both ways (r26)::

  bench check, zeros    FAIL bench 6 of 16  watchdog: test workload still running after 60000 clk cycles
                                            (4098 of 12288 beats sent, 0 of 24 decode and 0 of 24 Doppler records)
  +test=lengths, zeros     BENCH FAIL  watchdog: test lengths still running after 120000 clk cycles
  +test=lengths, ones      BENCH PASS
  +test=workload, ones     BENCH PASS

No test can change a power-up value, so the check cannot catch this mutant
with any bench. A proof of equivalence is not possible either: the survivor
miter fails at step 1 from zeros (``sym_re`` differs). With all ones loaded
into both copies' ``word_count`` it fails at step 1 on its own list of
registers that may differ, and a search for a differing output from that
start did not end in the six minutes we gave it. It stays a survivor, and the
check's bars allow for it.

Results
-------

Times are sby's, from the last run of ``make mutant_proofs`` (r26).

==========  =======================  =============================  ==================================  ======
mutant      change                   result                         proof or test                       time
==========  =======================  =============================  ==================================  ======
2           ``record_len[1]`` stuck  equivalent                     ``result.sby`` mask, with           48 s
            at 1 in ``dec_mask``                                    ``trace_rules.sby`` bits and
                                                                    ``length_rules.sby``
11          ``rst_q`` stuck at 0 in  equivalent                     ``survivor.sby`` ready_reset and    62 s,
            ``page_ready``                                          ``sum_in.sby`` ready_reset          136 s
95          ``word_count`` never     survivor, a fault that the     bench check from zeros fails,       --
            loaded                   all-ones start hides           and the miter fails at step 1
106         ``last_word`` loaded     equivalent                     ``wipe.sby`` last_word, with        38 s
            when ``start`` is low                                   ``trace_rules.sby`` window
==========  =======================  =============================  ==================================  ======

Every control task failed as it must, the decode record rule on
``traceback_length`` with the rule alone at step 37. ``make mutant_proofs``
ended with ``mutant proofs: all 19 tasks ended as expected`` after 510 s at
two jobs, from an empty build folder. The bench check on the unchanged
sources passes (16 of 16 items, 29 s, 518 cycles per candidate).

The mutant check was not run again in r26. It ran in r24's sign-off with the
renewed bench of release 1.0.1 and read 28 of 30 and 18 of 20, with the same
four survivors. The proofs cover a start
from zeros only, and the trace-back proofs are the only ones that model the
clock gate's latch.

Repeat (r27)
------------

``make mutant_proofs`` on a clean clone of 2e9d28b did not repeat r26. 17
of the 19 tasks ended as expected, but ``sum_in.sby`` ready_reset, the second
half of survivor 11's proof, ended undecided at its 1,800 s limit, and the
make stopped there, so the owner task did not run::

  [build/formal/sum_in_ready_reset] engine_0: Timing out on output 10 in frame 30 (retrying in next anytime pass).
  [build/formal/sum_in_ready_reset] summary: engine_0 (abc pdr) did not return a status
  [build/formal/sum_in_ready_reset] DONE (TIMEOUT, rc=8)
  make: *** [Makefile:284: mutant_proofs] Error 2

The model that sby gave ABC was the same file as in r26 (equal checksums of
``design_aiger.aig``), and r26 proved it in 136 s. ABC's ``pdr`` gives up on
an output after a time limit and tries it again later, so its course depends
on how fast the machine runs, and in r27 other runs shared the machine. The
equivalence of survivor 11 therefore rests on one run, and we count it as
undecided until the proof repeats. Survivors 2 and 106 repeated, and so did
every control task that ran.

Decided proof (r33)
-------------------

``sum_in_miter.sv`` no longer assumes that the two ``page_ready`` are equal
while the registered reset is low. Instead the mutant's copy takes the
design's ``page_ready`` in those cycles and a free input in the others, which
admits exactly the input sequences that the assumption admitted, so the chain
to ``survivor.sby`` is the same. ``sum_in.sby`` keeps ABC's ``scorr`` and
``pdr``, and now writes out scorr's conflict limit (``-C 1000``, its default)
and prints the model's size between the two. Nothing else changed: the
survivor miter, the copies, the other proofs and the 19 tasks are as in r26.

Why it decides on every run: sby's ABC engine folds an assumption into the
property before ``scorr`` runs, so ``scorr`` could not pair the registers that
``page_ready`` reaches, and it left 706 registers and 3,238 gates of the r27
model (rebuilt from the old miter in r33) to ``pdr``, whose time limit per
output is where r27 ran out of time. Without the assumption, ``scorr`` proves
by one-step induction that every register of one copy equals its twin in the
other and merges them. The model that reaches ``pdr`` then has no register and
no gate (``lat = 0  and = 0`` in the engine log of every run below), every
output is the constant 0, and ``pdr`` proves it in 0.01 s. ``scorr`` stops a
SAT call at a count of conflicts, not at a time, and its simulation starts from
the same seed, so the same model gives the same reduction on any load; the
load only changes how long it takes. The survivor half, ``survivor.sby``
ready_reset, was already decided by smtbmc's induction at its fixed depth of
4 (yices, no time limit); ``pdr`` runs beside it and returned nothing in the
runs whose logs were kept (2, 3 and a trial). k-induction with smtbmc on the input stage miter, with every register of
the two copies asserted equal (1-inductive), was tried first and did not end:
yices was still on the first induction step when sby's 1,800 s limit stopped
it.

The control is the same set-up on ``sum_in_owner``, which must fail:
``scorr`` keeps 9,522 registers and ``pdr`` finds a differing output at
frame 4, 5 and 4 of the three runs, in 1.4 to 1.8 s.

``make -j3 mutant_proofs`` from an empty build folder, three times. The load
is the machine's one-minute average, our own jobs included (four readings in
run 1, one each 30 s in runs 2 and 3). The third run was held to two cores
(``taskset -c 13,14``) with two busy loops on the same cores, so that each
proof had about half a core or less. One loop was stopped 20 s before that run
ended, with only the owner task left, since it neared sby's guard::

  run  jobs  load          wall     result
  1    3     2.5 to 5.4    621 s    all 19 tasks ended as expected
  2    3     3.5 to 6.6    690 s    all 19 tasks ended as expected
  3    3     4.3 to 12.1   1,744 s  all 19 tasks ended as expected

Every task's result, each as expected, and its sby time in seconds:

====================================  ======  =====  =====  =====
task                                  result  run 1  run 2  run 3
====================================  ======  =====  =====  =====
``result.sby`` mask                   PASS       61     62    265
``result.sby`` polarity               FAIL        5      5     17
``wipe.sby`` last_word                PASS       39     42    189
``wipe.sby`` bank_busy                FAIL        1      1      3
``trace_rules.sby`` window            PASS        0      0      1
``trace_rules.sby`` bits              PASS        6      6     29
``trace_rules.sby`` window_busy       FAIL        0      0      0
``trace_rules.sby`` bits_busy         FAIL        0      0      1
``trace_rules.sby`` bits_length       FAIL        0      0      1
``trace_rules.sby`` rule_length       FAIL       10      8     29
``length_rules.sby`` sum_in           PASS        5      6     15
``length_rules.sby`` survivor         PASS        0      0      1
``length_rules.sby`` sum_in_short     FAIL        2      2      5
``length_rules.sby`` survivor_length  FAIL        4      3     17
``survivor.sby`` ready_reset          PASS       83     97    414
``survivor.sby`` word_count           FAIL        1      2      5
``survivor.sby`` word_done            FAIL       11     13     48
``sum_in.sby`` ready_reset            PASS      159    177    524
``sum_in.sby`` owner                  FAIL      558    626  1,475
====================================  ======  =====  =====  =====

Still not covered: the proofs start from zeros only, with ``scan_en`` at 0,
and these units' gated flip-flops are read as enables. The reduction rests on
the ABC of this Yosys (0.69); an ABC that paired fewer registers would leave
the rest to ``pdr`` and its time limits again, which the engine log's
``lat =`` line shows and the make does not check. The control's
counterexample comes from ``pdr``, whose schedule is timed (its frame differed
between runs). The load still sets how long the tasks take, and the control's
``scorr`` is the longest of them: 558 s alone on a core, 1,475 s of sby's
1,800 s guard in run 3. On a machine slower still it would end in TIMEOUT and
stop the make without a wrong result. After these runs the guard of
``sum_in.sby`` went from 1,800 to 7,200 s, which the three runs did not use.
Survivor 95 stays a survivor, as above.
