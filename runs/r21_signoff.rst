r21: whole sign-off after the slew, hold and four-state fixes
==============================================================

``make views`` and then ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone with an empty build folder: every stage was built at 936ab88 and the
views of this run were committed (d0dc7b1) before the sign-off step, which
ran at d0dc7b1 (no stage's inputs changed between the two). It carries the
RTL fix of the peak search's accumulator and the routing stage's 15% slew
and 20 ps hold margins (r20).

Verdict
-------

::

  PASS  electrical   13 of 13 items passed, 216 s
  FAIL  clocks       14 of 16 items passed, 441 s
        fail slew/func/TT: 66.858 ps (at most 60), u_survivor/u_acs_array/decision[57]$_DFF_P_/CLK; 18 of 10936 pins over
  FAIL  ir           1 of 2 items passed, 512 s
        fail drop/VDD: 2.4793 % (at most 2.4), 17.4 mV at clkbuf_3_0_0_clk_trunk_tap_net (55.512, 46.17)
  SIGNOFF FAIL acq (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, levels, faults, record

The two misses of r20 are closed: the scan input's slew passes at every
corner, and the four-state simulation of the final netlist passes. Two checks
that passed in r20 fail now.

=====================================  ======================  ======================
figure                                 r20                     r21
=====================================  ======================  ======================
setup, SS func                         +23.6 ps                +19.0 ps
hold, SS / TT / FF                     +12.0 / +6.7 / +0.8 ps  +16.0 / +10.9 / +4.1 ps
hold buffers of the routing stage      42                      1,497
slew, capacitance                      1 pin at 333 ps (SS)    pass
clock slew at TT, worst pin            54.7 ps                 66.9 ps (18 pins over)
insertion / skew, SS (own check)       279.7 / 49.3 ps         297.3 / 66.0 ps
insertion / skew, TT (own check)       223.9 / 44.1 ps         235.3 / 52.8 ps
static IR, VDD / VSS                   1.65% / 1.79%           2.48% / 1.80%
power at the workload                  115.4 mW                117.6 mW
synthesized cells                      98,836                  99,171
placed cells, utilization              100,492, 57.4%          107,015, 58.7%
router violations, DRC, LVS            0, pass, pass           0, pass, pass
four-state, final netlist              fail                    pass
=====================================  ======================  ======================

Causes, as far as read
----------------------

The 20 ps hold margin of the routing stage found 5,317 endpoints under it at
global route and added 1,497 hold buffers (r20: 42 at 10 ps). Hold at FF
came out at +4.1 ps extracted, so the margin bought 3.3 ps at the worst
endpoint. Setup at SS fell from +4.8 to +0.7 ps at global route and ended at
+19.0 ps extracted.

Clock slew. The tree stage estimated the ACS array's leaves at up to
53.5 ps at TT, and r20 read them at 54.7 ps extracted. In r21 18 of their
register pins read up to 66.9 ps. That the hold buffers around the ACS
region lengthened the leaves' wires is suspected and not yet shown.

VDD drop. The worst point moved from the 128x64 macro ``u_fft_bank[1]``
(r20, 11.6 mV) to an upper buffer of the clock tree beside the south macro
row, at 17.4 mV. The grid is r18's in both runs; the buffer's placement and
the 2.2 mW more power differ. The VDD map (``runs/img/ir_VDD.png``) shows the
drop confined to the cell rows along the top edge of the south macros between
x 40 and 75 um, where the core's M5 straps stop at the macros' 2 um halo and
the rows are fed along their M1 and M2 rails only. r18 saw the same kind of
point on VSS (one M5 feed 4.3 um away from a macro clock buffer). The fix
that this suggests, M5 or M6 straps reaching those rows, was not tried.

Next
----

The routing stage's hold margin goes back towards 10 to 15 ps, with the
margin taken where it is cheap (the scan inputs that set the worst hold),
and the tree stage keeps the ACS leaves further under 60 ps. The VDD drop at
the clock buffer needs a look at its rail and the M5 straps there before any
change. Both misses stand in ``signoff/pending``. The run renewed
``runs/signoff.csv``.

Not checked: the DRC deck ran on 77 of the 384 windows, and the macros'
views are typical only, so timing through them and the macro power are
estimates.
