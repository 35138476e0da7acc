r29: chains within clock branches, delay cells and margins by class
====================================================================

r25 traced most of r24's 9,851 hold buffers to three causes: scan hops
between two clock branches, the routing stage's 20 ps margin, and chains of
BUFx2 where one delay cell would do. It also found that the 1,786
single-register delay buffers bought 16 ps of skew for about 2.9 mW (r28).
r29 built the fixes of all four on r24's placement and judged them at global
route, before any detailed routing.

What was run:

* The scan stage of 8b55706 on r24's ``3_place.odb``, then the tree stage
  and the routing stage of 899fe9a (without its RVT step, which came after),
  each at 8 threads into a scratch build folder. The routing stage was
  stopped before ``detailed_route`` by a wrapper that only replaces that
  command, so every step before it ran as in the flow.
* ``check_floorplan.tcl`` and ``scan_shift.py`` on the new scan database,
  cell counts and areas from the databases, and the logic power at TT from
  ``report_power`` on placement estimates with r24's workload activity (an
  estimate, compared with the same reading of r24's routing database).

The changes:

* Scan stitching orders each ``clk`` chain by branch (the registers behind
  one clock gate, or the ungated ones), branch after branch from west to
  east, with a 2-opt that never adds a branch change.
* The tree stage buffers a single register only from 30 ps early.
* Hold repair may use HB1xp67 to HB4xp67. It took HB4xp67 (RVT) for every
  buffer.
* The routing stage repairs hold with 17 ps, and 24 ps on the capture clock
  pins of hops between branches (specification, Timing closure).

Stage lines::

  stage scan: 10936 flops on 16 chains of 724/723/724/723/723/724/723/724/726/723/724/723/724/723/723/82, 22659 um between cell centres, HPWL 20317 um more
  stage scan: 7 hops between clock branches, 9 branches
  stage cts: 16 delay buffers in front of single registers that came early
  [INFO RSZ-0046] Found 2617 endpoints with hold violations.
  stage cts: FF setup WNS 291.7 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps
  stage route: 7 scan hops between clock branches, hold margin 24 ps
  [INFO RSZ-0046] Found 2473 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2467 hold buffers.
  stage route: SS setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 23.9 ps, TNS 0.0 ps
  stage route: FF setup WNS 288.9 ps, TNS 0.0 ps, hold WNS 15.3 ps, TNS 0.0 ps

======================================  ==================  ==================
figure, after global route              r24                 r29
======================================  ==================  ==================
hops between clock branches             893                 7
scan wire between cell centres          18,929 um           22,659 um
single-register delay buffers           1,786               16
hold cells, tree / routing stage        4,394 / 5,457       2,267 / 2,467
hold cells in the database              9,851 BUFx2         4,734 HB4xp67
standard cells                          107,384             100,509
standard-cell area                      13,790.3 um2        13,428.4 um2
setup SS, hold FF (global routes)       +5.4 ps, +18.2 ps   +4.4 ps, +15.3 ps
overflow                                0                   0
logic power at TT (estimate)            41.4 mW             37.9 mW
======================================  ==================  ==================

The hold cells are counted in the database by name. The tree stage's
``RSZ-0032`` line printed 1,800 where the database holds 2,267 cells from
that repair; we count the database. The power readings are placement
estimates of both databases, which read r24 at 41.4 mW against sign-off's
41.18 mW.

The ``clk`` chains hold 723 to 726 flip-flops each, and the shift runs
through every chain on the scan netlist (``SCAN SHIFT PASS: 16 chains, 758
shifts``), and ``check_floorplan`` passes. The scan wire grew by a fifth,
and global routing stayed without overflow.

The hold cells fell by half and the clock power by 2.8 mW, but the area came
down only 2.6%, short of the 4% that release 1.1 asks for, because an
HB4xp67 is 1.4 times a BUFx2. Nearly all remaining hold cells sit on scan
hops whose two ends share a leaf, where the hold check reads about +17 to
+24 ps at FF. That margin comes from the scan flip-flop's clock-to-output,
which r30 lengthens.

Not run: detailed routing, extraction and sign-off. The hold that the
17 ps margin leaves at sign-off is a prediction from r25's correlation.
