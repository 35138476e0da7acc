r17: Galileo interleaving placed on the fixed outline
=====================================================

The Galileo block interleaving (review findings C3 and G1) adds a symbol
fetch with eight 64-bit row registers to the decode, a page sign buffer of
488 bits to the trace-back, a sign lookup through the permutation to the
wipe, and a two-bit type that travels with each page. This run synthesized
and placed it on the outline fixed at RTL freeze: the RTL of commit dbf6507
with the flow of 39b9f15, except that ``flow/floorplan.tcl`` already held the
fixed outline (67693b1). The power grid was still r16's, which does not move
the cells.

The floorplan stage had sized the die from the cell area until this run. The
first attempt therefore came out at 243.81 x 162.54 um, outside the locked
outline, and was stopped after placement. The die is now fixed at 239.76 x
159.84 um and the floorplan check holds it there.

Synthesis
---------

=======================================  ========  ========  ========
unit                                     r01       r16       r17
=======================================  ========  ========  ========
``acq_sum_in``, ``acq_soft_symbol``      34,042    34,404    34,772
``acq_survivor`` with the ACS array      16,318    16,318    19,683
(of which ``acq_symbol_fetch``)          --        --        4,255
``acq_traceback``, ``acq_wipe``          5,302     5,302     7,427
``acq_fft`` with ``acq_peak``            27,618    27,670    27,467
``acq_result_out``, ``acq_regs``,        5,294     5,294     5,379
``acq_cfg_port``, synchronizers
``acq_mbist`` and the wrappers           2,917     2,917     2,917
top level                                1,203     1,203     1,203
total                                    92,694    93,108    98,848
=======================================  ========  ========  ========

The symbol fetch holds 572 flops (512 row bits, ready flags, next-word
addresses and the registered symbol pair), and about 1,000 of its cells are
the enable multiplexers of the row bits. The sign buffer grew from 256 to 488
bits. The total stays under the specification's ceiling of 100,000 cells,
with 1.2% to spare.

Placement
---------

::

  die 239.760 x 159.840 um, core 235.440 x 155.520 um
  cells 12938.9 um2 with 10936 scan flops, macros 7584.2 um2
  utilization 56.05%

  mode func, corner SS, placement parasitics
  setup WNS 12.1 ps, TNS 0.0 ps
  hold WNS 26.8 ps
  cells 95074, SLVT 21607 (22.7%)

The starting utilization rises from 54.04% (r12) to 56.05% on the same
outline. Setup at SS, with scan flops, clock gates, the 5% derate, the 10%
SRAM derate and 33 ps of uncertainty, has no failing path, so no path misses
by more than 5% of the period and the RTL needs no change for timing. The
worst paths are the phase averages of the soft-symbol unit, as before; none
runs through the new logic.

The repair stage of this run spent 284 s on the setup of the scan enable's
paths, -1.6 ns at every SE pin with scan_en free, although no mode has them
(func holds scan_en at 0, shift runs at 10 ns). It now leaves them out, as
the later stages do (2bdbf97). The whole run r20 placed the design again
with that stage: repair took 35 s, and setup at SS reads +3.2 ps with the
same worst endpoints, hold +26.2 ps, 94,964 cells and 22.4% SLVT.

Not checked here: the clock tree, routing and sign-off of this netlist,
which the run of record covers. The max-slew lines of the placed report are
the 16 tied scan outputs, which the scan stage replaces.

Function checks
---------------

``signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants``
on a clean clone at 2bdbf97 (the RTL, bench and cases of dbf6507)::

  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        16 of 16 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 43 s
  PASS  mutants      2 of 2 items passed, 224 s
  figures: bench_cycles_per_candidate=518 bench_fnav_cycles_per_candidate=516 bench_fnav_l5_cycles_per_candidate=518

=================================  ==========  ==========
figure                             r16         r17
=================================  ==========  ==========
bench runs                         12          12
workload, cycles per candidate     518         518
F/NAV rotation (``galileo_rate``)  --          516
F/NAV with L5 loading              --          518
line coverage                      99.3%       99.29%
branch coverage                    98.6%       98.73%
mutants, all                       93.3%       93.3% (28 of 30)
mutants, control                   95.0%       90.0% (18 of 20)
=================================  ==========  ==========

The twelve runs are those of r16 with ``reset_core`` and ``reset_reg`` in
one run (``resets``) and ``regs`` and ``mbist`` in another (``regs_mbist``),
each test unchanged, which makes room for ``galileo`` and ``galileo_rate``
under the twelve-run limit. The mutant draw changed with the new RTL. Four
mutants survive. None is proved equivalent, so each stays listed as a
weakness of the bench, with the reason we see for it:

* ``acq_result_out.sv:87``, a bit of the decode record's length mask: the
  trace-back already clears the bits past step L-1, so the mask is
  redundant.
* ``acq_survivor.sv:61``, the registered reset in ``page_ready``: it matters
  only while the core is in reset, when no page arrives.
* ``acq_symbol_fetch.sv:79``, the load of the word count at a page start.
  The count then keeps its random power-up value. Reads stop only when the
  word index reaches it, so a value of at least the page's word count
  decodes every page, and the extra reads past the page wrap inside the
  candidate's region, lose to the input's writes and change no output.
  With the mutant run's random start (seed 1) the value was large enough.
* ``acq_wipe.sv:144``, the load of the window's last word: the window
  length is held through the read, so a late load gives the same value.

Two survivors in the new logic of the first draw (a bit of the type field
in ``acq_sum_in`` and the row register load in ``acq_symbol_fetch``) were
caught once the ``galileo`` run gained noise-only interleaved pages of both
types on every candidate. The stage cycles of an interleaved page (L + 16 in
the decode, L + W + 16 in the trace-back) come from the unit bench and the
design, not from a top-level measurement.
