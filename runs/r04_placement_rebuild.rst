Placement after the first RTL fixes
===================================

``make place`` from synthesis at commit 9f2dc72, which changed three RTL
files for the four-state simulation (a flat CORDIC angle table, an if in
place of a conditional enum assignment, a reset on the peak search's
accumulator) and nothing in their function. The bench still passes all 12
runs at 518 cycles per candidate.

From ``build/acq/reports/place_timing.txt``::

  mode func, corner SS, placement parasitics
  setup WNS 20.6 ps, TNS 0.0 ps
  hold WNS 25.7 ps
  cells 89625, SLVT 20093 (22.4%)

Utilization at the floorplan is 54.01% (12,191 um2 of cells with 10,062 scan
flip-flops, 7,584 um2 of macros). The rotator paths that missed by 7.7 ps in
r02 now pass: synthesis and placement differ with the new netlist, and the
rotator's product stage was not changed, so its margin stays thin.

The placement stage now runs ``global_connect`` after repair. Before it,
6,990 supply pins of placement buffers were on no net, which the new flow
checks found on the r02 database.

Run time of the whole chain: 33 minutes (global placement 1,308 s, repair
342 s).
