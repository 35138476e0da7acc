Release 1.0.1
=============

Release 1.0.1 of Imstel-ACQ is commit cc8f62b. It changes the testbench,
the run records and the pictures, and no design file; the commits after it
change only documents and the pending list. RTL, constraints, flow and sign-off configuration are those
of b41aa3a, so the layout of r22 stays the layout of record, and r24 rebuilt
it from a clean clone of 30f95b0 to the same figures (runs, r24).

What changed
------------

- The top-level bench measures the stage cycles of an interleaved page from
  the ports (run ``interleave``), the rate with ``res_ready`` low in one cycle
  of four (run ``galileo_rate``), and a ``CAND_MODE`` write swept over the
  step 0 beat of a page, with a cover point of the same-cycle case (run
  ``regs_mbist``). Two of these checks miss on the released RTL and are
  listed below. The runs stay twelve, and every earlier check is kept.
- The four mutants that survive are answered in runs, r26: two are proved
  equivalent to the design with sby (``make mutant_proofs``, outside CI),
  a third was proved in r26 but its proof did not repeat in r27 and counts
  as undecided, and the fourth stays a survivor, with its reason shown.
- The hold buffers of the run of record are read in runs, r25.
- The IR maps of both rails are redrawn from r24's node voltages with their
  scale in mV, bins, outline, bumps and worst point, and the integration
  notes give their caption.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the r24 build with the new bench
gives ``SIGNOFF PASS acq: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, and every check of the project's own passes.
``signoff/pending`` holds one row of the project's own, ``mutant_proofs``,
because the repeat of the mutant proofs in r27 ended one task undecided.
``signoff run --release`` on the same build gives ``SIGNOFF PASS acq: 30
passed; not applicable: frozen, antenna, levels, faults``, with the 25
figures of ``runs/signoff.csv`` as recorded. Gate simulation runs the new
bench on the synthesized and the final netlist (24 of 24), and the mutant
check catches 28 of 30 and 18 of 20 in control logic (runs, r24).

Listed misses
-------------

These checks of the new bench fail on the released RTL. Each prints
``BENCH MISS`` with its figure, leaves its run passing, and fails the run
once the RTL meets it, so the list cannot go stale. A fix of either comes as
a functional ECO in a release of its own.

- A lone interleaved page reaches its Doppler header 1,020 (I/NAV) and
  1,268 (F/NAV) cycles after its last beat, against 946 and 1,202 from the
  stage figures of the specification (Candidate pipeline). The peak search
  interpolates the offset after the last FFT pass, outside the FFT's 520
  cycles. The rate is not affected, since that work overlaps the next FFT.
- A ``CAND_MODE`` write that lands in the first cycle after a core reset,
  in which the block also takes its first beat, gives a step 0 of that cycle
  the new type, where the interface (Register map) keeps the old one. The
  input stage samples ``CAND_MODE`` a cycle after the accept.

Release 1.0
===========

Release 1.0 of Imstel-ACQ is commit c9639eb. Its design files (RTL,
constraints, flow and sign-off configuration) are those of commit b41aa3a,
and the commits after it up to c9639eb change only documents and run
records. The run of record is r22: ``make views`` and ``make signoff``
on a clean clone with an empty build folder, whose stages ran at 9b8d5a3
(synthesis to scan) and bfc2b27 (clock tree onwards), and whose sign-off
step ran at b41aa3a (runs, r22).

Sign-off
--------

``signoff run`` gives ``SIGNOFF PASS acq: 29 passed; not applicable:
frozen, antenna, levels, faults, record``, and ``signoff run --release`` on
the same build, at 77a0189, gives ``SIGNOFF PASS acq: 30 passed; not
applicable: frozen, antenna, levels, faults``, with the figures of
``runs/signoff.csv`` held as recorded. Every check of the project's own
passes on the final design, and ``signoff/pending`` is empty.

Targets
-------

========================================  ==========================  ====================================================
target                                    specification               r22
========================================  ==========================  ====================================================
setup at SS, both modes                   no violation at 1.111 ns    met, +32.3 ps (func), +670.4 ps (shift)
hold at SS and FF, both modes             no violation                met, +16.3 ps at SS, +6.4 ps at FF
insertion delay and skew, every corner    350 ps and 80 ps            met, 278.9 ps and 45.1 ps at SS (worst corner)
clock slew                                60 ps at TT                 met, 42.7 ps
port budgets and port skew                the specification's         met, 15.5 ps of port skew against 55.6 ps
static IR drop per rail                   2.4% at the workload        met, VDD 1.65%, VSS 1.79% at 118.0 mW
SLVT share                                at most 32% of cells        met, 21.73%
throughput                                520 cycles per candidate    met, 518 (F/NAV in rotation 516)
cells                                     at most 100,000             met, 99,171 synthesized
outline                                   239.76 x 159.84 um          met
layers                                    signals on M1 to M7         met
DRC, LVS                                  clean                       met, on 77 of 384 DRC windows; LVS by metal and vias
scan                                      16 chains, full scan        met, shift through every chain on the final netlist
four-state                                no unknown control output   met on the final netlist
========================================  ==========================  ====================================================

Views
-----

``make views`` builds the GDS, the LEF abstract, Liberty models at SS, TT
and FF, the netlist, SPEF at each corner and the SDC of ``func`` and
``shift`` from the final database. The LEF and the Liberty models of r22
are committed in ``views/``, and sign-off's ``rebuilt`` check holds them to
the ones each run builds. ``make check_views`` holds every view to the
routed design and passed on r22. The integration notes describe the views,
the clocks, the bump map and the IR budget.

Leftovers
---------

- The macros' views are typical only, so figures that rest on them (timing
  through the macros, macro power, IR drop) are estimates.
- The kit's DRC deck runs on 77 of the 384 windows, drawn at random.
- Four mutants survive (runs, r17).
- Continuous integration takes about 25 minutes against the 20 it aims at.
- The clock ECO on the routed database did nothing in r22, and a trial of
  its resize and reroute path stopped in detailed routing (runs, r23).
