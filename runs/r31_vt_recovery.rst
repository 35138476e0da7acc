r31: LVT in place of SLVT where the routed design has slack
===========================================================

r30's estimate of the logic power lay within 0.1 mW of release 1.1's
37.0 mW. r28 had found nothing in ``repair_timing -recover_power``: it
crashed on extracted parasitics and stopped at once on global routes, where
the design has no slack over its margin. Of r24's 18.5 mW of combinational
logic, 8.9 mW is in 21,273 SLVT cells, and r28 read the SLVT flip-flops at
15% more power than the LVT ones. The twins differ only in their implant
layers, so a routed database can swap them without touching a wire.

We tried a swap of our own on r24's databases, judged on extracted parasitics
at SS in the functional mode. Every SLVT cell off the clock network whose
output has at least 25 ps of setup slack is a candidate. The candidates are
taken from the most slack down, and each swap is kept only if the slack at
that cell's output is still at least 25 ps, so no path through a swapped cell
drops below 25 ps.

What was run, each on r24's databases at 4 threads:

* A scratch session on ``6_final.odb`` with its SPEF: 20,932 candidates,
  19,598 swaps in 682 s. The session itself then read the setup WNS as
  -5,386.8 ps. A fresh session that applied the same 19,598 swaps read
  +25.02 ps (worst endpoint ``u_sum_in/u_soft_symbol/square_high1[25]``), so
  the first figure came from the timer's incremental state after thousands
  of master swaps, not from the design.
* The same 19,598 swaps, less the 6,068 whose escaped names the applying
  script missed, with r24's workload activity at TT: logic 41.15 to
  40.55 mW, all of it combinational (internal 8.88 to 8.44 mW, leakage 0.23
  to 0.10 mW).
* The ECO stage as committed at 1eee882 on r24's ``5_eco_names.odb`` and
  ``eco.spef``, then the final stage: 17,946 of 19,280 candidates (that
  version left the SRAM wrappers out), in 752 s. It reads the parasitics
  again after the swaps, which clears the stale state.

Stage lines::

  stage eco_vt_before: SS setup WNS 32.3 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
  stage eco_clock: 17946 of 19280 SLVT logic cells to LVT
  stage eco_vt: SS setup WNS 25.0 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
  stage final: SS setup WNS 25.0 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
  stage final: TT setup WNS 233.9 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps
  stage final: FF setup WNS 305.8 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps

=========================  ==============  ==============
figure (r24's design)      before          after the swap
=========================  ==============  ==============
setup SS / TT / FF         +32.3 / +246.7  +25.0 / +233.9
                           / +311.5 ps     / +305.8 ps
hold SS / TT / FF          +16.3 / +10.6   +16.3 / +10.6
                           / +6.4 ps       / +6.4 ps
slew and capacitance       pass            no violation at SS
logic power at TT          41.15 mW        40.55 mW (13,530 swaps)
=========================  ==============  ==============

The swap keeps the hold figures, since a slower data cell only adds to
them, and leaves no slew or capacitance violation at SS. It costs 7.3 ps of
SS setup, down to the 25 ps threshold, 5 ps over release 1.1's +20 ps.

The step went into the ECO stage (``flow/eco_clock.tcl``), before the clock
ECO, on the ECO stage's own extraction, and then, after the fresh session had
read +25.02 ps with the wrappers' cells swapped too, without that exception
(bc9ee11).

Not run: the power of the full set of swaps, and the stage as it stands at
bc9ee11 on r24's database. Hold at FF was read only through the final stage.
