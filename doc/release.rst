Release 1.1
===========

Release 1.1 of Imstel-ACQ is the commit that adds this section; its design
files and views are those of 48a60dd. The RTL and the locked testbench are
unchanged from release 1.0.1. The layout of record is r32 (runs, r32).
Release 1.0.1 stays buildable from its own commit, cc8f62b.

What changed
------------

- Scan chains keep to the clock branches: 7 hops between branches, against
  893.
- The tree stage buffers single registers only from 30 ps early (16 delay
  buffers, against 1,786), and makes scan flip-flops RVT where the SS setup
  slack allows (10,652 of 10,936).
- Hold repair may use the HB delay cells, and the routing stage's margin is
  derived per class, 17 ps and 24 ps between branches (specification, Timing
  closure).
- The ECO stage makes SLVT logic cells LVT where setup keeps 25 ps at SS
  (19,526 cells), makes the chain input buffers RVT, and a new slew ECO splits
  a net over the slew limit without moving any other cell.
- Survivor 11's proof decides on every run (runs, r33).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` gives ``SIGNOFF PASS acq: 29 passed;
not applicable: frozen, antenna, levels, faults, record``, and every check of
the project's own passes (clock tree at SS, TT and FF, views, SLVT share
2.46%, scan shift through 16 chains, four-state). ``signoff run --release``
on the same build gives ``SIGNOFF PASS acq: 30 passed; not applicable:
frozen, antenna, levels, faults``, record 25 of 25. ``signoff/pending`` is
empty.

==================================  ====================  ====================  ==========
target                              release 1.0.1 (r22)   release 1.1 (r32)     state
==================================  ====================  ====================  ==========
hold cells, at most 4,900           9,851                 833                   met
placed cells, at most 101,000       107,384               96,617                met
cell area, 4% below r22             13,790.3 um2          13,031.5 um2 (-5.5%)  met
logic power, at most 37.0 mW        41.18 mW              35.74 mW              met
setup SS func, at least +20 ps      +32.3 ps              +24.9 ps              met
hold SS / TT / FF, at least +5 ps   +16.3 / +10.6 / +6.4  +21.5 / +11.6 / +4.97  missed at FF
insertion, skew at SS               278.9, 45.1 ps        289.7, 59.6 ps        met
clock slew at TT, at most 60 ps     42.7 ps               39.7 ps               met
SLVT share, at most 32%             21.73%                2.46%                 met
static IR VDD / VSS, 2.4%           1.65% / 1.79%         1.64% / 1.78%         met
==================================  ====================  ====================  ==========

Listed misses
-------------

- Hold at FF reads +4.97 ps on one path, ``scan_in[3]`` to the first flop of
  chain 3, 0.03 ps short of +5 ps. Two attempts were made (the routing
  margin by class, then RVT chain input buffers, +1.0 to +4.97 ps); a delay
  cell on that net is the next.
- The three bench checks of release 1.0.1 stay listed
  (``inav_doppler_latency``, ``fnav_doppler_latency``, ``same_cycle_step0``).
- Clock gating of the enable registers (up to about 4 mW, an estimate) needs
  an RTL change and is not in this release.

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
