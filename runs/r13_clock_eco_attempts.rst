Clock ECO on the routed database: attempts
==========================================

Scripted ECO stages on the r12 routed database (``build/acq/5_route.odb``),
8 threads. None of them reached a routed result; the stage that stands now
(``flow/eco.tcl``, commit 7a7f842) only renames nets (r14).

What the ECO was to mend
------------------------

Timed as sign-off does (nets renamed, parasitics extracted, written to SPEF
and read back for each corner), the r12 routing reads SS setup +26.8 ps, SS
hold +8.4 ps and FF hold +1.9 ps, and the clock branches below the trunk
arrive, late at SS, at::

  branch                                      pins   earliest  latest   middle
  tap (ungated registers, macros)             2305   234.9     313.2    274.0
  u_fft/u_gate                                1691   276.7     293.2    285.0
  u_fft/u_peak/u_gate                          457   269.6     283.0    276.3
  u_mbist/u_clock_gate                          54   260.9     286.7    273.8
  u_regs/u_clock_gate                           52   284.3     286.8    285.5
  u_sum_in/u_soft_symbol/u_clock_gate         3897   265.4     297.3    281.3
  u_survivor/u_acs_array/u_metric_gate         704   320.9     342.9    331.9
  u_traceback/u_trace_gate                     832   258.7     292.3    275.5
  all branches                                       234.9     342.9    108.0 apart

The ACS array's branch comes about 50 ps after the median, behind three
delay buffers that the tree stage put in front of its gate on placement
estimates. One register, ``u_fft/u_peak/ratio``, hangs on an upper tree net
and comes 40 ps early. Four leaf nets span up to 75 um, and their far
registers see up to 85 ps of clock slew at SS (81 ps at TT in sign-off,
against 60).

The planned edits: make the three delay buffers faster (or take them out),
put two BUFx2 in front of ``ratio``, and split each of the four leaf nets
with a BUFx8 at the middle of its far half.

Attempts
--------

1. Commit a5e24a4: the buffers taken out and their nets destroyed, then
   incremental global routing and detailed routing in the same session. The
   router crashed (segmentation fault) while reading its guides.
2. Commit e7a9b18: the buffers made BUFx12f by a master swap instead, only
   new and resized cells legalized. The router crashed again at the same
   point, after 25 minutes and 35 GB.
3. Commit 802cc8e: the edited database with its global routes written out,
   and detailed routing in a fresh session. It crashed in ``make``; run again
   under gdb it started routing, but its first pass stood at 1,842,105
   violations at 90% (the full route of r12 had 22,178 after its first pass),
   so it was stopped. The cause was not found.

Each attempt cost 15 to 30 minutes. The clock edits were dropped from the
stage; the fix belongs in the clock tree stage (see the pending rows), and
needs a new route.
