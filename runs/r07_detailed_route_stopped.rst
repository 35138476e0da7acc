Detailed route, stopped
=======================

``flow/route.tcl`` (commit 998fae0) on the r06 global-route database, in the
scratch build folder, 8 threads. The run did not finish: it was stopped in
its third pass together with the session's other runs, and its database was
not written. The global-route database (``5_1_global_route.odb``) is the
restart point.

From the router's log::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 22455.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 2686.
  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 80% with 1631 violations.
      elapsed time = 00:06:26, memory = 32157.84 (MB).

The count fell by a factor of eight after the first pass and was still
falling, so the run was converging. Each early pass took about 20 minutes at
a peak of 33 GB, which leaves room for only one such run on this machine at a
time.

Two earlier starts crashed before routing and cost about 20 minutes:
``filler_placement`` wants fill cells of every Vt (DPL-0050), and
``detailed_route -bottom_routing_layer`` is no longer accepted (DRT-0509).
Both are fixed in ``flow/route.tcl``.

Not known yet: the final DRC count, antenna results, extracted timing, and
everything that needs the final database.
