Clock tree and global route
===========================

``flow/cts.tcl`` and ``flow/route.tcl`` (commit of this record) on a copy of
the r04 placement, stitched by the scan stage, in a scratch build folder. The
stages have not yet run from ``make`` on the r05 database.

Clock tree
----------

Tried in turn, measured by ``scripts/clock_tree.tcl`` at the clock pins of
every flip-flop and macro, late arrival with the 5% derate, placement
estimates (``runs/excerpts/r06_clock_tree.txt``)::

  run                                                     wire RC    SS max  SS skew  FF max  FF skew
  stock tree from the pin, SRAMs on the register tree     51 ohm/um  423.5   105.5    298.7   89.0
  own trunk, tree builder below (-clk_nets), no balance   51 ohm/um  409.5   143.9    317.0   127.6
  stock tree, gates moved and upsized, ACS inclusive      M5         364.0   63.4     248.3   66.4
  own trunk + gate driver + branch balance (flow/cts.tcl) M5         334.1   66.2     232.9   56.0

The first two trees failed because the ACS region was an exclusive fence: the
704 registers behind its clock gate came 335 to 367 ps late, since their tree
buffers were legalized outside the region. The region is now inclusive, the
seven clock gates are ICGx4 cells moved to the centre of their registers, a
BUFx16f at the pin and a BUFx24 at the die centre form the trunk, the tree
builder works below the tap and the gates, each SRAM gets its own buffer at
the depth of the nearest free leaf, and 29 delay buffers balance the early
branches. That tree is inside 350 ps and 80 ps at both corners, with 66 ps of
skew at SS against the plan's 60.

The script's default wire estimate (the platform's 51 ohm/um) reads the same
tree at 406 ps and 111 ps at SS. The tree is routed on M4 to M7, so the
extracted parasitics decide; the sign-off run measures them.

Timing
------

After the tree, with the SDC read again with the tree built, repair inserted
4,074 hold buffers and left SS setup at -50.8 ps on one endpoint. After global
routing and its repair::

  stage route: SS setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 13.2 ps, TNS 0.0 ps
  stage route: FF setup WNS 359.3 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps

Global route
------------

No overflow on any layer (``runs/excerpts/r06_global_route.txt``), with
layer adjustments of 0.5 on M2, 0.35 on M3 and 0.2 on M4 to M7, signals on
M2 to M7 and clocks on M4 to M7::

  M2   41.72%   M3   30.98%   M4   17.19%   M5   11.68%   M6   2.51%   M7   1.28%
  Total wirelength: 591837 um, routed nets: 95108

SLVT share at the tree: 21.86%. The layout at this point is drawn in
``runs/img/global_route.png`` by ``scripts/layout_picture.py`` (fill and taps
left out).

Not finished: detailed routing ended in its third pass, stopped with the
session's other runs (22,455 violations after the first pass, 2,686 after the
second, 1,631 at 80% of the third; about 20 minutes a pass and 33 GB of
memory). The global-route database is the restart point. The final database,
GDS, views and the whole sign-off run follow it.
