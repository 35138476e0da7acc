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
