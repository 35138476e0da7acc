r30: RVT scan flip-flops where setup allows
===========================================

Synthesis maps every scan flip-flop to LVT. On copies of r24's final
database (r28) the RVT twin read 27.5 ps more clock-to-output at SS and
9.1 ps more at FF, 0.65 mW less at the workload with 97 flops kept LVT, and
+13.8 ps of hold at FF in place of +6.4 ps. A scan hop between two registers
of one leaf therefore gains about 9 ps of hold at FF, which is most of what
r29's hold cells fix.

r30 added the rule to the tree stage (899fe9a): once the tree is built and
the constraints are read, every LVT scan flip-flop whose SS setup slack is at
least 40 ps at QN and at least 15 ps at D and SI becomes RVT, on the slacks
read before any flop changes. The setup repair that follows fixes what the
step leaves. Everything else is r29's: the same scan database, then the tree
stage and the routing stage stopped before detailed routing, at 8 threads.

Stage lines::

  stage cts: 10652 scan flops to RVT
  stage cts_rvt: SS setup WNS -25.1 ps, TNS -578.0 ps, hold WNS -48.6 ps, TNS -1026.7 ps
  stage cts_rvt: FF setup WNS 279.0 ps, TNS 0.0 ps, hold WNS -43.1 ps, TNS -6296.7 ps
  [INFO RSZ-0046] Found 759 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 580 hold buffers.
  stage cts: SS setup WNS 6.3 ps, TNS 0.0 ps, hold WNS 24.1 ps, TNS 0.0 ps
  [INFO RSZ-0046] Found 251 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 251 hold buffers.
  stage route: SS setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 29.2 ps, TNS 0.0 ps
  stage route: FF setup WNS 275.5 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps

The worst hold after the step (-48.6 ps at SS) is not a register hop. It is
the path from each ``scan_in`` port to the first flip-flop of its chain,
whose input delay counts from the register nearest the mean clock arrival,
and whose SI hold time is 13.0 ps at SS for the RVT flop. The 16 chain
inputs are among the 759 endpoints that the tree stage repaired.

======================================  ==================  ==================  ==================
figure, after global route              r24                 r29                 r30
======================================  ==================  ==================  ==================
RVT scan flip-flops                     0                   0                   10,652 of 10,936
hold cells in the database              9,851               4,734               831
standard cells                          107,384             100,509             96,614
standard-cell area                      13,790.3 um2        13,428.4 um2        13,031.0 um2
setup SS, hold FF (global routes)       +5.4 ps, +18.2 ps   +4.4 ps, +15.3 ps   +4.9 ps, +16.6 ps
overflow                                0                   0                   0
logic power at TT (estimate)            41.4 mW             37.9 mW             37.1 mW
======================================  ==================  ==================  ==================

The power figures are placement estimates with r24's workload activity, as
in r29. r30's tree and routing stages took 605 s and 645 s, against r24's
707 s and the 1,272 s that r29's routing stage took up to the same point.

This set-up went into the build of record. The logic power estimate lies
within 0.1 mW of release 1.1's 37.0 mW, so r31 looked for more.

Not run: detailed routing, extraction and sign-off of this database.
