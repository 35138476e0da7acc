r18: power grid for the measured current
========================================

The r16 sign-off judged static drop at the workload's 113.1 mW at TT (76.8 mW
of macros, 36.3 mW of logic; sign-off adds 3.5 mW to each 256x64 and 3 mW to
each 128x64 macro on top of its Liberty power), fed at the bump pads only.
VSS failed: 2.68% (18.8 mV) against 2.4%, at ``u_corr_bank[2]``. The grid had
been sized in r03 for the plan's 61 mW (20 mW of logic, and the 3.5 and 3 mW
adders taken as the whole macro power). This run redesigns M8, M9 and the macro
M5 in ``flow/pdn.tcl`` for the measured current, and keeps that margin.

Where the drop came from
------------------------

The node voltages come from sign-off's own IR script on the r16 database,
run again with the same powers, resistances and sources (it gives the same
1.96% and 2.68%), with the full resistor network written out by
``write_pg_spice`` and solved for every node.

* VSS, ``u_corr_bank[2]`` (north-west corner). The M9 over the macro is at
  12.2 to 15.7 mV (14.4 mean): three quarters of the 18.8 mV is lateral, on
  M9 and M8, from the VSS bumps at (25, 75) and (75, 125), 60 um away. No
  VSS bump is at a corner (the four corner bumps are VDD), and VSS has one
  bump fewer. Going north from the (25, 75) pad at x = 10, M9 reads 2.5 mV at
  y = 70, 7.9 at 90, 12.4 at 110 and 15.6 at 140, about 0.2 mV per um.
  Below M9, the path to the macro adds 4.4 mV: 0.2 from M9 to M7, 1.1 from
  M7 to M6, 1.4 from M6 to the macro M5, 0.7 into the M4 stripes, and 1.0
  along them.
* VDD, ``u_fft_bank[1]`` (the 128x64 register file, 8.0 mW on 8.4 x 33.6
  um). M9 above it is at 5.6 mV. The other 8.1 mV of the 13.7 mV is in the
  stack: M7 6.0, M6 8.3, macro M5 11.1, M4 12.5 on average and 13.7 at most.
  Two macro M5 straps of each net cross this macro, so its 11.4 mA goes
  through about a dozen M5-M6 vias.

The r16 M8 and M9 had 21.6% and 27% of the layer for each net: 2.0 and
3.6 um straps under the pad rows and columns, and 1.2 and 1.6 um ones
between, in sets 2.4 um apart (pdngen drops a strap that comes closer than
about 2.2 um to one of another ``add_pdn_stripe``).

The new grid
------------

* M9: one ``add_pdn_stripe`` of 3.6 um straps every 5 um, VDD and VSS
  alternating, 1.4 um apart: 36% of the layer per net. The pattern repeats
  every 10 um, so each 20 um pad covers two whole straps of its own net,
  with the VDD centres 7.5 um left and 2.5 um right of the pad's centre line
  and the VSS centres 2.5 um left and 7.5 um right. The
  ``[power]`` sources in ``signoff/acq.toml`` follow: the same three points
  per strap at the same heights, with x moved by 0.1 to 0.9 um onto the new
  centres (17.0 and 27.6 to 17.5 and 27.5 for VDD, 21.6 and 32.2 to 22.5 and
  32.5 for VSS, at every pad).
* M8: one ``add_pdn_stripe`` of 2.0 um straps (the layer's widest) 1 um
  apart, VSS, VDD, VSS, VSS every 12 um: 50% of the layer for VSS and 16.7%
  for VDD. VDD needs little of M8 because its bumps include all four corners.
  13 groups, centred in the core.
* Macro grid: the M5 straps over the macros every 2.7 um instead of 5.4,
  same width (0.12 um) and the same vias. This doubles the M4-M5 and M5-M6
  vias into each macro.
* M1 to M7 in the core keep their widths, pitches and offsets, and the
  connects keep their cut pitches. pdngen trims each M7 strap to its last
  via, so M7 ends move with M8. The VSS M7 straps now reach y 157.42 instead
  of 155.4, and the VDD ones start at y 2.91 instead of 2.0. No r16 signal
  wire on M7 comes near the longer ends.
* Every via array in the new grid is of a kind r16 already had
  (``via7_8_544_2000``, ``via8_9_3600_2000``, ``via5_6_120_288``,
  ``VIA45_1_2_58_58``). The arrays are larger and more numerous. V8: 1,196
  arrays of 17 x 32 cuts, 650,624 cuts (r16: 1,210 arrays of eight sizes,
  318,383 cuts). V7: 1,144 arrays, 208,208 cuts (r16: 968, 132,132). Macro
  M5: 110 straps per net (r16: 78).

The steps, each measured with the same script on the r16 routing (worst
point in brackets):

==========================================================  =============  ==============================
step                                                        VDD            VSS
==========================================================  =============  ==============================
r16 grid                                                    1.96%          2.68% (``u_corr_bank[2]``)
M9 3.6 every 5 um; M8 2.0 every 3.1 um, alternating         1.73%          2.13% (``u_corr_bank[2]``)
and macro M5 every 2.7 um                                   1.32%          2.08% (``clk_macro_8``)
and M8 VDD, VSS, VSS every 9 um                             1.52%          1.82% (``clk_macro_8``)
and M8 VSS, VDD, VSS, VSS every 12 um, centred (r18)        1.61%          1.75% (``clk_macro_8``)
==========================================================  =============  ==============================

Options measured on the grid of the fourth row and not taken: the core M5
every 2.7 um too (VSS 1.61%, VDD 1.51%). That is one more pair in every 5.4 um
of M5, about 7% of its signal tracks everywhere. Macro M5 every 1.35 um (VDD
1.35%, VSS 1.79%) would block about 27% of M5 over the macros. Centring
the M6 pattern (0.14 mV) was not worth moving every M6 strap.

Evaluation
----------

``flow/pdn.tcl`` ran unchanged on a copy of the r16 routed database, with
``read_db`` and ``write_db`` redirected. Before the script ran, all VDD and VSS
special wires and supply pins were removed. pdngen then built the whole grid
again. With the r16 script this gives r16's grid shape for shape. With the
new script, M1 to M6 in the core are r16's shape for shape, and M7 differs
only in the strap ends above. The database went to a scratch build folder, with r16's synthesis netlist.
Then::

  signoff run signoff/acq.toml --only ir -D build=SCRATCH --out SCRATCH/so_ir

on a clean copy of HEAD with the new ``signoff/acq.toml``. It extracts,
simulates the workload and measures power anew (397 s)::

  PASS drop/VDD: 1.6113 % (at most 2.4), 11.3 mV at u_fft_bank[1].u_sram/u_ram (199.984, 141.024)
  PASS drop/VSS: 1.7547 % (at most 2.4), 12.3 mV at clk_macro_8 (28.404, 157.68)
  FAIL pending/drop/VSS: nothing fails under the pending row acq:ir:drop/VSS: remove the row
  note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 42 points of power.sources

  Net VDD  Total power 1.13e-01 W  Worstcase IR drop 1.13e-02 V  Percentage drop 1.61 %
  Net VSS  Total power 1.13e-01 W  Worstcase IR drop 1.23e-02 V  Percentage drop 1.75 %

Before and after, sign-off's ``ir`` at 113.1 mW:

=========================  ==========================  ==========================
                           r16 grid                    r18 grid (r16 routing)
=========================  ==========================  ==========================
VDD drop                   1.96%, 13.7 mV              1.61%, 11.3 mV
VDD worst point            ``u_fft_bank[1]``           ``u_fft_bank[1]``
VSS drop                   2.68%, 18.8 mV              1.75%, 12.3 mV
VSS worst point            ``u_corr_bank[2]``          ``clk_macro_8`` (28.4,
                           (10.5, 136.5)               157.7); ``u_corr_bank[2]``
                                                       10.9 mV, 1.56%
VSS, M9 over the corner    14.4 mV (mean)              8.0 mV
VSS, M9 to the M4 stripes  4.4 mV                      2.9 mV
VDD, M9 to the M4 stripes  8.1 mV                      5.3 mV
grid-only, 1.25 x power    2.54% / 3.36%               2.13% / 1.95%
(VDD / VSS)
=========================  ==========================  ==========================

Both rails are now under the 2.15% aim (10% below the bar). VSS has 0.65
points of margin to the bar and VDD 0.79. The new worst VSS point is a
macro clock buffer at the north edge of the 8 um channel between
``u_corr_bank[2]`` and ``[3]``. Its rail end is 4.3 um from the channel's
only M5 pair, above the last M6 strap, and the rail, the M2-M5 via stack and
the M5 end add 4.3 mV to the 8.0 mV of M9 there. It depends on where the
placer puts such a buffer, so the run of record can move it either way. The
corner macro itself is at 1.56%.

Grid stage and grid-only IR
---------------------------

The ``pdn`` stage (``make pdn`` with ``BUILD_DIR`` set to a scratch folder
holding a copy of r16's ``2_floorplan.odb``, ``FLOW_DIR`` the work tree's
``flow``) runs clean in 8 s (r16: 11 to 16 s), with no warning, ``VDD pads:
8`` and ``VSS pads: 7``. Its M5 to M9 shapes and V4 to V8 vias are the same as
those of the evaluation database.

``flow/ir_grid.tcl`` now loads 1.25 times sign-off's power: 36.3 mW of logic
spread evenly over the rows, and each macro's sign-off figure (Liberty's power
at the workload plus the adder: 6.1 mW a 256x64 and 8.0 mW a 128x64). Before,
it loaded the plan's 20 mW and the adders alone, 61 mW. ``make ir_grid``
(77 s)::

  load: 45.4 mW logic on 36994 sinks, 96.2 mW macros, 0.70 V
  sources: the 20 um pad pins on M9 only
  VDD worst drop 14.90 mV (2.13% of the supply) at 199.9840 141.0240
  VSS worst drop 13.68 mV (1.95% of the supply) at 10.5200 136.4640

The same script on r16's ``2_pdn.odb`` reads VDD 2.54% and VSS 3.36%, so it
would have caught the r16 grid against its 3% limit.

Cost and risk
-------------

M8 and M9 carry no signal, so their density costs no routing track. The macro
M5 pairs take 0.31 um in every 2.7 um over the macros instead of every 5.4 um,
about 1.2% of all M5 tracks: the macros cover 7,584 of the 36,616 um2 of
core. In the r16 routing, 128 M5 segments of 108 nets cross the macros, and 2 of
them (nets ``bist_tp_rdata[41]`` and ``u_mbist/_0273_``) lie within spacing
of a new macro strap. The run of record routes around them.

Spacing: M8 keeps 1.0 um between 2.0 um straps, as r16's sets did (the rule
for wires of 1 um and more). M9 keeps 1.4 um, above that. The 3.6 um M9 width
is r16's. The deck's M9 width check shrinks twice by 1 um, so it flags only
straps wider than 4 um. M8 stays at the LEF's 2.0 um maximum.

DRC: the new database was streamed to GDS as the flow does (DEF, then
KLayout's ``def2stream.py`` with the platform's cell GDS), and
``signoff run --only drc`` ran on it (450 s)::

  PASS  drc          3 of 3 items passed, 450 s
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
        note: 74986 markers lie in 18 rules that stock blocks break too, and are not judged

No marker is in an M8, M9 or V8 rule. The unjudged markers are r16's except
in three via rules that grow with the number of arrays: V7.M8.AUX.2 from
27,859 to 42,884, V4.M5.AUX.2 from 10,260 to 10,450, and V5.M6.AUX.2 from
1,324 to 1,355. The deck sees a sample of windows, and the r16 signal
routing; the run of record's routing needs its own check.

Not checked
-----------

* The figures come from the r16 placement and routing with a new grid. They
  are an estimate until the run of record re-places, routes and signs off on
  this grid.
* Timing, and the parasitics of M7 signals under the denser M8. Detailed
  routing, and the routing and antenna checks with the new macro M5.
* Current density: ASAP7 states no limits. The largest segment current is
  4.6 mA (VDD) and 3.4 mA (VSS), against 4.3 and 6.1 mA in r16.
* Dynamic drop, and the sources' squares: the same three points a strap,
  each reaching 0.8 um past the pad's edge as in r16.
* ``signoff/pending`` still holds the row ``acq:ir:drop/VSS``, which sign-off
  asks to remove once the drop passes. This run leaves the row in place for
  the run of record.
