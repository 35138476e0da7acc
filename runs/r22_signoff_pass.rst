r22: sign-off passes
====================

``make views`` and then ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone with an empty build folder. Synthesis to the scan stage ran at
9b8d5a3, the tree stage and everything after it at bfc2b27 (the tree stage
was stopped and started again once the fix below had landed), and the
sign-off step at b41aa3a, which adds the views of this run and removes the
two pending rows. No stage's inputs changed between bfc2b27 and b41aa3a.

Verdict
-------

::

  PASS  clocks       16 of 16 items passed, 488 s
  PASS  ir           2 of 2 items passed, 604 s
  SIGNOFF PASS acq: 29 passed; not applicable: frozen, antenna, levels, faults, record

  CLOCK TREE PASS: SS insertion 278.9 ps (limit 350), skew 45.1 ps (limit 80)
  CLOCK TREE PASS: TT insertion 220.8 ps (limit 350), skew 37.4 ps (limit 80)
  CLOCK TREE PASS: FF insertion 192.2 ps (limit 350), skew 37.0 ps (limit 80)

The two misses of r21 are closed, and no other check failed.

=====================================  ======================  ======================
figure                                 r21                     r22
=====================================  ======================  ======================
setup, SS func                         +19.0 ps                +32.3 ps
hold, SS / TT / FF                     +16.0 / +10.9 / +4.1    +16.3 / +10.6 / +6.4
                                       ps                      ps
clock slew at TT, worst pin            66.9 ps (18 pins over)  42.7 ps (none over)
ACS leaf buffers inside the region     0 of 24                 24 of 24
insertion / skew, SS (own check)       297.3 / 66.0 ps         278.9 / 45.1 ps
insertion / skew, TT (own check)       235.3 / 52.8 ps         220.8 / 37.4 ps
insertion / skew, FF (own check)       205.0 / 48.9 ps         192.2 / 37.0 ps
static IR, VDD / VSS                   2.48% / 1.80%           1.65% / 1.79%
power at the workload                  117.6 mW                118.0 mW
hold buffers, routing stage            1,497                   5,457
placed cells, utilization              107,015, 58.7%          107,384, 58.8%
router violations, DRC, LVS            0, pass, pass           0, pass, pass
routing stage time                     3,639 s                 4,260 s
=====================================  ======================  ======================

Causes and fixes
----------------

Clock slew. The tree stage showed the cause, read on a rebuild of r21's
stages at f3e7fb7 (flow files unchanged since r21; its tree stage log gave
r21's 53.5 ps at the worst ACS leaf): the leaf buffer of
``clknet_leaf_2_u_survivor/u_acs_array/metric_clk`` stood at (109.7,
59.4) um, below the ACS region's lower edge at 59.92 um, while its 30
registers lay between 72.5 and 84.9 um. All 24 leaf buffers of the ACS array
were outside the region, 8 to 21 um from their sinks, and the region held no
clock buffer at all. The legalizer keeps every cell that is not in a group
out of that group's region, whether the region is exclusive or inclusive, so
the tree stage's change of the region type had no effect. The upsizing of
r19 then gave five of these leaves stronger drivers to reach 53.5 ps on
placement estimates, and routing to the far registers read 66.9 ps.

The fix adds the ACS array's leaf drivers and the delay buffers in front of
its registers to the ACS group before every legalization of the tree and
routing stages, at the centre of their loads. The tree stage then read
42.7 ps at the worst leaf before any upsizing (r21: 59.7 ps), and sized no
driver. Two safeguards came with the fix and did nothing in this run: the
routing stage judges every leaf again on its global route against 50 ps
(worst 46.5 ps, at an FFT leaf), and a clock ECO on the routed database
resizes the driver of any leaf over 55 ps on extracted parasitics (the ECO
stage listed none).

VDD drop. The rail of the first cell row above each south macro lies at
46.17 um, 0.01 um past the 2 um halo at which the core grid stopped. pdngen
put no via stack on it between the macros' channels, so the clock buffer at
(55.5, 46.2) drew its current about 15 um along the M1 and M2 rail. The core
grid now stops 1.8 um from a macro's top and bottom edges, inside the
placement halo, and the rail gets its vias every 5.4 um (checked on the
pdn database before the run). The grid-only check is unchanged at 2.13% and
1.95%, since it spreads the logic evenly and did not load that row. The
worst VDD point is back at ``u_fft_bank[1]``, as in r20.

Side effects
------------

The routing stage added 5,457 hold buffers (r21: 1,497) for the same 20 ps
margin, and the tree stage 4,394, with 1,786 single-register delay buffers
(r21: 1,521). The routing stage took 10 minutes longer. Hold at FF is
+6.4 ps. Why the hold repair needed more buffers with the ACS leaves moved
inside their region was not analysed.

Release run
-----------

``signoff run --release`` on the same build at 77a0189 (documents only
after b41aa3a) gave ``SIGNOFF PASS acq: 30 passed``, its ``record`` check
holding 18 figures to the ones this run wrote (``excerpts/r22_release.txt``).

Clock ECO
---------

The clock ECO did nothing in this run, since no leaf was over 55 ps. Its
resize and reroute path was tried afterwards on this run's database (r23).

Not checked: the DRC deck ran on 77 of the 384 windows, and the macros'
views are typical only, so timing through them and the macro power are
estimates.
