Integration notes
=================

Imstel-ACQ is handed to chip integration as one hard block, ``acq``, with a
GDS, a LEF abstract, a Liberty timing model per corner, the netlist, the
extracted parasitics per corner and the SDC of each mode. These notes are for
an integrator who has only those views.

Every measured figure names the run it comes from. The views committed in
``views/`` and the figures below are those of r35, the build of the repaired
RTL, whose record is in runs. The conventions of the models were measured on
r16's views, which the text names.

Figures (r35)
-------------

=======================================  ==============================================================
figure                                   r35
=======================================  ==============================================================
outline                                  239.76 x 159.84 um
``clk`` insertion, SS                    230.1 to 294.7 ps late, 197.5 to 255.1 ps early; skew 64.7 ps
``clk`` insertion, TT                    181.1 to 233.2 ps late, 156.2 to 202.6 ps early; skew 52.0 ps
``clk`` insertion, FF                    155.2 to 199.8 ps late, 134.3 to 174.2 ps early; skew 44.6 ps
``clk`` insertion in the models          SS 195.3 to 264.6 ps, TT 156.1 to 211.2 ps, FF 135.2 to 182.4 ps
``reg_clk`` insertion in the models      SS 38.9 to 45.7 ps, TT 30.6 to 36.7 ps, FF 26.5 to 32.2 ps
static IR drop at the workload's power   VDD 1.64% (11.5 mV), VSS 1.75% (12.3 mV), against 2.4%
sign-off                                 PASS: 29 checks pass
views against the routed design          see Views, Results
=======================================  ==============================================================

The insertion figures are those of ``scripts/clock_tree.tcl`` on the r35
database with each corner's SPEF: the rising ``clk`` edge at all 10,874
flip-flop and macro clock pins (14 of them macro pins), with the SDC's 5%
derates and its ``BUFx2`` driver on the ``clk`` port, as sign-off times the
block; skew is the spread of the late arrivals. The model figures are the same
pins without derates and with an ideal edge at the port, which is what the
Liberty models state (``min_clock_tree_path`` and ``max_clock_tree_path``),
measured by ``scripts/check_views_timing.tcl``. Figures that rest on the SRAM
views are estimates, since those views are typical only.

Outline and pins
----------------

The block is a rectangle of 239.76 x 159.84 um with its origin at the lower
left corner. The pins sit on the edges that face their neighbours: the sum
stream on the west edge, the result stream on the east edge, the register
port, clocks and resets on the north edge (``clk`` at its centre), and scan on
the south edge. East and west pins are on M4, north and south pins on M5, each
0.024 um wide and 0.084 um deep (``clk`` 0.4 um deep).

The table below is generated from the final DEF by ``python3
scripts/pin_table.py build/acq/6_final.def`` (``--full`` lists every bit) and
pasted here from the run of record. Bus bits are not placed in bit
order, so a bus's row gives the first and the last bit; the LEF has every pin.

Die 239.760 x 159.840 um, r35. Pin centres in um from the lower left corner (bit 0 to the top bit for a bus).

===================  ======  =====  =====  ====  ========================================  ======
pin                  dir     edge   layer  bits  centre                                    pitch
===================  ======  =====  =====  ====  ========================================  ======
``res_data[63:0]``   output  east   M4     64    (239.718, 60.396) to (239.718, 64.236)    uneven
``res_first``        output  east   M4     1     (239.718, 57.516)
``res_last``         output  east   M4     1     (239.718, 58.956)
``res_ready``        input   east   M4     1     (239.718, 58.764)
``res_valid``        output  east   M4     1     (239.718, 58.860)
``cfg_ack``          output  north  M5     1     (120.204, 159.798)
``cfg_addr[7:0]``    input   north  M5     8     (119.916, 159.798) to (118.764, 159.798)  uneven
``cfg_rdata[31:0]``  output  north  M5     32    (116.076, 159.798) to (118.284, 159.798)  uneven
``cfg_req``          input   north  M5     1     (119.532, 159.798)
``cfg_wdata[31:0]``  input   north  M5     32    (114.924, 159.798) to (117.996, 159.798)  uneven
``cfg_write``        input   north  M5     1     (118.188, 159.798)
``clk``              input   north  M5     1     (119.868, 159.640)
``reg_clk``          input   north  M5     1     (119.724, 159.798)
``reg_rst_n``        input   north  M5     1     (119.820, 159.798)
``rst_n``            input   north  M5     1     (122.316, 159.798)
``scan_en``          input   south  M5     1     (20.940, 0.042)
``scan_in[15:0]``    input   south  M5     16    (21.036, 0.042) to (21.612, 0.042)        uneven
``scan_out[15:0]``   output  south  M5     16    (124.236, 0.042) to (123.852, 0.042)      uneven
``sum_data[63:0]``   input   west   M4     64    (0.042, 87.084) to (0.042, 87.948)        uneven
``sum_ready``        output  west   M4     1     (0.042, 88.908)
``sum_tag[15:0]``    input   west   M4     16    (0.042, 89.100) to (0.042, 87.276)        uneven
``sum_valid``        input   west   M4     1     (0.042, 89.004)
===================  ======  =====  =====  ====  ========================================  ======

======  =====  =====  ======================================================================================================================
supply  layer  ports  centre of each port's shapes
======  =====  =====  ======================================================================================================================
VDD     M9     8      (222.5, 125.0), (222.5, 25.0), (172.5, 75.0), (122.5, 125.0), (122.5, 25.0), (72.5, 75.0), (22.5, 125.0), (22.5, 25.0)
VSS     M9     7      (227.5, 75.0), (177.5, 125.0), (177.5, 25.0), (127.5, 75.0), (77.5, 125.0), (77.5, 25.0), (27.5, 75.0)
======  =====  =====  ======================================================================================================================

Signals route on M1 to M7 inside the block and M8 and M9 carry its power
grid. The LEF obstructs every layer from M1 to M9 over the whole outline (the
implant layers too), so the top level routes nothing over the block and
reaches the signal pins from outside the edge only.

Power
-----

VDD and VSS bumps alternate on a 50 um grid at (25 + 50i, 25 + 50j) um from
the block's lower left corner, VDD where i + j is even: fifteen bumps, eight
VDD and seven VSS.

======  ==============================================================
net     bump centres, um
======  ==============================================================
VDD     (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125),
        (125, 125), (225, 125)
VSS     (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125),
        (175, 125)
======  ==============================================================

Each bump lands on a 20 um square pad over the block's own M9 straps of its
net. In the LEF and DEF each bump is one port of the VDD or VSS pin, on M9
only: the strap segments of its net under the pad, two of 3.6 x 20 um (a VDD
port at bump (x, y) spans x - 9.3 to x - 5.7 and x + 0.7 to x + 4.3 in x, a
VSS port x - 4.3 to x - 0.7 and x + 5.7 to x + 9.3, all y - 10 to y + 10);
``scripts/pin_table.py`` prints them for any run.
These pads are the block's only feed points; sign-off fed the grid at three
points along each of these segments (``signoff/acq.toml``, power.sources).

IR budget. The block's share is a static drop of 3% per rail at 1.25 times
the peak workload's power inside the block, checked as 2.4% at the workload's
own power (112.5 mW in r35, with 3.5 and 3 mW added to each macro). The
package's and bump's drop come on top of that, so the top level must keep its
own drop to the bumps within what remains of its budget. In r35 VDD drops
1.64% (11.5 mV, at the 128x64 macro ``u_fft_bank[1]``) and VSS 1.75%
(12.3 mV, at the macro clock buffer ``clk_macro_8``). The grid's straps,
widths and pitches are given in the specification (Power grid).

IR maps (r35)
~~~~~~~~~~~~~

``runs/img/ir_VDD.png`` and ``runs/img/ir_VSS.png`` map the static drop of
each rail in r35, from the node voltages that sign-off's ir check wrote. The
drop was computed at the workload's power of 112.52 mW, which includes
3.5 mW for each 256x64 and 3 mW for each 128x64 macro, at the typical corner
(0.7 V) and with the grid fed at the bumps only. The specification's 3% at
1.25 times that power is 2.4% (16.8 mV) at it. Both maps are drawn alike:

- The colour scale runs from 0 mV (blue) to 16.8 mV (red), the
  specification's 2.4% of 0.7 V, and is the same for both rails. A bin above
  it would be magenta.
- Each 3 um square bin, counted from the die's origin, shows the worst drop of
  the nodes on the lowest layer in the file. In r35 every node is on M1, at
  the cells' rails and at the macros' supply pins, so the areas of the
  macros are grey (no node) apart from the squares of their pins.
- The frame is the die outline, 239.76 x 159.84 um with its origin at the
  lower left corner, with ticks every 20 um on both axes.
- Each bump is drawn as its 20 um pad at the centre given in the table above,
  VDD with a solid outline and VSS with a dashed one, and the feed points of
  sign-off are dots on the pad.
- A ring marks the worst point of the rail, the cell or macro pin at which
  sign-off reports it, and its drop and coordinates are written beside it and
  under the map.

The bump centres are derived from sign-off's feed points (power.sources), not
typed into the script. Points of one net that lie within 20 um of each other
belong to one pad, six of them, three along each of two straps 10 um apart.
The pad's centre is midway between its outer points in y. In x it lies 2.5 um
east of the midpoint of the two straps for VDD and 2.5 um west of it for VSS,
because a VDD pad's straps run 7.5 um west and 2.5 um east of its centre and a
VSS pad's 2.5 um west and 7.5 um east. A centre that is not a site of its net
on the 50 um bump grid stops the script, so the maps cannot show bumps that
differ from the table.

======  ==========  ==============  ================  ===================
rail    worst drop  share of 0.7 V  at (x, y), um     instance
======  ==========  ==============  ================  ===================
VDD     11.49 mV    1.64%           (199.98, 141.02)  ``u_fft_bank[1]``
VSS     12.26 mV    1.75%           (28.40, 157.68)   ``clk_macro_8``
======  ==========  ==============  ================  ===================

The maps are drawn by ``scripts/ir_picture.py`` with the Python standard
library only, by ``make ir_pictures IR_RUN=r35`` after the sign-off run
(``IR_DIR=FOLDER/ir`` when sign-off wrote to ``--out FOLDER``). The script
prints each rail's worst point with its instance, and fails with a message on
a missing or empty voltage file, a header without the layer, location or
voltage columns, a row it cannot read, a node outside the die, or feed points
that give no bump site.

Clocks and resets
-----------------

``clk`` is the core clock, 1.111 ns in the functional mode and 10 ns in scan
shift. It enters at the centre of the north edge and reaches every flip-flop
and macro clock pin; the insertion and skew at each corner are in the first
table. The limits the block is held to are 350 ps of insertion and 80 ps of
skew at every corner, so that the neighbours' trees can be matched to it. A
neighbour that exchanges data with the block on ``clk`` should balance its own
tree to the middle of the block's late range at the corner it closes hold at,
and can take the Liberty model's ``max_clock_tree_path`` and
``min_clock_tree_path`` as the block's latest and earliest sink.

``reg_clk`` is the register port's clock, 10 ns, asynchronous to ``clk``. Its
82 flip-flops sit beside the register port; its insertion is in the first
table. Two of them, the ``reg_rst_n`` synchronizer, have an asynchronous
clear.

Both resets, ``rst_n`` (core) and ``reg_rst_n`` (register port), are
asynchronous, active low, and synchronized inside by two flip-flops in their own
clock domain. The pin clears the ``reg_rst_n`` synchronizer at once, so the
port drops ``cfg_ack`` and clears ``cfg_rdata`` while the pin is low. Each must be held for at least two cycles of a running clock.
At power-up both are asserted together, with both clocks running, and
``rst_n`` is released no earlier than five ``reg_clk`` cycles after
``reg_rst_n`` was asserted: the core side of the register handshake takes its
reset from ``reg_rst_n`` alone and must have seen it before the core runs
(interface, Resets). The SDC bounds each reset input to 1.0 ns into its
synchronizer and has no hold check on them.

Port budgets
------------

The SDC gives the block these budgets. Port delays count from the mean clock
arrival at the block's registers (the SDC names a register clock pin near the
mean as ``-reference_pin``), so the top level meets them by keeping its own
launch and capture near that arrival, which the models' clock arcs give.

=================  ==================================================
interface          budget given to the block
=================  ==================================================
sum stream         450 ps input delay, 500 ps output delay on ``clk``
result stream      450 ps input delay, 500 ps output delay on ``clk``
register port      5 ns each way on ``reg_clk``
scan               half the shift period each way (5 ns)
resets             1.0 ns, no hold check
=================  ==================================================

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks, and cells and
nets carry derates of 0.95 early and 1.05 late (SRAM cells 0.90 and 1.10).
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF.

Every stream and register output comes from a flip-flop, and every input
enters a flip-flop before any logic that feeds an output, so no path runs
from an input to an output.

Test
----

Scan. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]`` with
``scan_en`` at 1, shifted at 10 ns on both clocks. Chains 0 to 14 hold the
``clk`` flip-flops, 723 to 727 each, and chain 15 the 80 ``reg_clk``
flip-flops other than the two of the ``reg_rst_n`` synchronizer, which are
not scanned. The kit's scan flip-flop (``SDFHx1``) has only an inverting output,
and each stage's scan input takes the previous stage's inverted output, so
every stage inverts: the flip-flop at position p (0 at ``scan_in``) holds the
shifted bit inverted p times, and a chain of length L delivers at
``scan_out`` the bit shifted in L cycles earlier, inverted when L is odd. In
r35 chains 0 to 3, 5 to 7 and 10 to 13 (724) and 15 (80) pass bits
unchanged, and chains 4, 9 and 14 (723) and 8 (727) invert them. The delay
cells that the slew ECO puts ahead of the first flip-flop of chains 1 and 11
do not invert. The chain file that the scan stage writes,
``reports/scan_chains.txt``, gives each chain's order and length; the
functional mode holds ``scan_en`` at 0.

Memory self-test. A register write of 1 to ``MBIST_CTRL`` (address 0x04) bit
0 starts it, unless it is running. The start waits for the record being sent
on the result stream to end, then drops every page in flight (adding them to
``DROP_COUNT``) and holds ``sum_ready`` low until the test is done.
``sum_ready`` falls at the start, also while it waits for the record. It runs
March C- on every macro at the core clock, the ten single-port macros together
and then the two FFT banks. A test alone holds ``sum_ready`` low for 3,848
``clk`` cycles. ``MBIST_CTRL`` bit
0 reads 1 while it runs. Then ``MBIST_STATUS`` (0x05) gives done (bit 0),
pass (bit 1) and a fail bit per macro from bit 4 upward:
``u_corr_bank[0..3]``, ``u_sym_bank[0..1]``, ``u_surv_bank[0..3]``,
``u_fft_bank[0..1]`` (interface, Memory self-test).

Views
-----

``make views`` writes the views into ``build/acq/`` from ``6_final.odb``
(``flow/views.tcl``): one openroad session per corner for its SPEF and
Liberty model, the LEF with the SS one, and one session per mode for its SDC,
which reads ``flow/acq.sdc`` as sign-off does:

=======================  ========================================================
file                     what
=======================  ========================================================
``6_final.gds``          layout (``make gds``); the SRAMs are empty cells
``acq.lef``              abstract: outline, pins, obstructions
``acq_SS.lib``,          timing model of mode ``func`` at SS (0.63 V), TT
``acq_TT.lib``,          (0.70 V) and FF (0.77 V)
``acq_FF.lib``
``6_final.v``            netlist (``make final``)
``6_final_SS.spef`` ...  extracted parasitics, one per corner (one RC rule set
                         serves all three)
``acq_func.sdc``,        the SDC of each mode as written by the timer from
``acq_shift.sdc``        ``flow/acq.sdc``; ``acq.sdc`` is a copy of the func one
=======================  ========================================================

The Liberty models follow these conventions, which ``write_timing_model``
applies and the check reproduces:

- No derates: the arcs are the block's own delays. Apply the top level's
  derates to them; at SS the SDC's 5% moves an arc by up to 31 ps (r16), so a
  top level that derates only cell delays leaves the block's setup and hold
  arcs, which are checks, without that margin.
- Each input is taken as driven by an ideal edge, so no driver is counted
  inside the block (the top level times its own driver against the pin's
  capacitance). Setup and hold are single values, for a sharp edge at the pin.
  With the SDC's ``BUFx2`` on every input, clock ports included, they move by
  up to 13 ps at SS (r16), most of it the clock driver's own delay, which the
  top level counts in its own clock path.
- Clock arcs count from the edge at the clock port; ``min_clock_tree_path`` and
  ``max_clock_tree_path`` give the earliest and latest sink.
- Clock to output is the late path, as a table over the load. The wire inside
  the block from the last driver to the pin is the pin's ``capacitance``, which
  the top level's timer adds to its load. The early path is shorter by up to
  25 ps at SS (r16), so hold at a neighbour read from the model is optimistic
  by that much: keep that margin, or time hold flat.
- ``scan_en`` has no arcs (held at 0 in ``func``), and the resets have setup
  arcs only. There is no model of the shift mode; time scan flat with
  ``acq_shift.sdc``.

To rebuild: ``make views`` after ``make final``; then ``make check_views`` and
``make check_views_bad`` (``flow/views.mk``). ``VIEWS_DIR=FOLDER`` checks the
views in another folder, which must hold ``6_final.odb``, ``6_final.def`` and
the SPEFs with them.

What ``make check_views`` compares (``scripts/check_views.py``):

- LEF against the DEF and the floor plan: the size is the die; every signal
  port of the DEF is a LEF pin of the same name, direction, layer and shapes,
  on its edge (sum west, result east, register port, clocks and resets north
  with ``clk`` at the centre, scan south) and layer (M4 east and west, M5 north
  and south); VDD and VSS are M9 only, equal to the DEF's, one port on each
  bump's pad of its net and covering every feed point of sign-off; M1 to M9 are
  obstructed over the whole outline.
- Each Liberty against the routed design's timing at its corner: OpenSTA on the
  final database with that corner's SPEF and ``flow/acq.sdc`` in mode ``func``,
  as sign-off reads them, taken under the conventions above
  (``scripts/check_views_timing.tcl``). Every setup and hold arc at every timed
  input, clock to output at every output (read at the SDC's 4 fF plus the pin's
  capacitance), and the earliest and latest insertion of each clock, rise and
  fall; an arc on one side only fails. The library's name, units and nominal
  voltage must be its corner's.
- Each mode's SDC against ``flow/acq.sdc`` evaluated in that mode
  (``ACQ_MODE``): clocks, periods, uncertainties, propagation, case analysis of
  ``scan_en``, every port delay, drivers, loads, derates and exceptions, each
  port delay counting from a register clock pin of the final DEF.

Any mismatch, missing file or unparsed line fails it with a line that says
what.

Tolerance. The reference is the same timer on the same netlist, SPEF and SDC
as the model, under the model's conventions, so for setup, hold and insertion
nothing is left to differ but the Liberty's printed digits (1e-5 ps); r16's
models match to 0.002 ps. The tolerance is 0.5 ps, the figure to which
sign-off holds a rebuilt Liberty. At an output the model holds the wire from
the last driver to the pin as a lumped capacitance, so the wire's own delay
(which no Liberty table can hold) is the most the two can differ by: each
output arc's tolerance is 0.5 ps plus that delay, which the reference measures
on the late path (at most 1.57 ps in r16, at ``cfg_rdata[12]``). The faults the check is
meant to catch are far larger: the clock port's driver counted into the clock
arcs moves them by 11 ps at SS, and a model written without parasitics is off
by up to 190 ps (Results).

Results (r35)
~~~~~~~~~~~~~

The views of r35, the committed ones, pass: ``CHECK VIEWS PASS: LEF, Liberty
at SS, TT, FF and SDC of func, shift match the routed design``. The models'
arcs equal the design's within 0.01 ps, except clock to output, which is at
most 0.86 ps earlier in the model (``cfg_rdata[6]`` at SS), within that
pin's wire delay of 2.18 ps. At SS the SDC's derates move an arc by up to
36.3 ps (setup of ``sum_tag[10]``), and with its ``BUFx2`` drivers as well by
up to 42.4 ps (``scan_out[14]``). The early clock-to-output path in the design
is up to 29.1 ps shorter than the late one that the model holds
(``res_valid``, SS). The conventions below were measured on r16 and hold for
r35 with these figures.

Results (r16)
~~~~~~~~~~~~~

The views that ``make views`` now writes, rebuilt from the r16 database
(``flow/views.tcl`` of this change), pass: ``CHECK VIEWS PASS``.

- LEF: 239.76 x 159.84 um as the die; 262 signal pins equal to the DEF's, each
  on its edge and layer; VDD 8 ports and VSS 7 ports on M9 only, one on each
  bump's pad, covering sign-off's 48 and 42 feed points; M1 to M9 obstructed
  over the whole outline.
- Liberty: 806 arcs a corner (284 setup at 142 inputs, 280 hold at 140 of them,
  the resets having none, 234 clock to output at 117 outputs and 8 clock
  arcs). Setup, hold and insertion equal the
  design's within 0.002 ps at every corner; clock to output is at most 0.57 ps
  earlier in the model than in the design (``cfg_rdata[12]``, SS 0.57, TT 0.55,
  FF 0.56 ps), within that pin's wire delay of 1.57 ps.
- SDC: ``acq_func.sdc`` and ``acq_shift.sdc`` equal ``flow/acq.sdc`` in their
  mode over 807 constraints each; ``scan_en`` is held at 0 and 1, ``clk`` is
  1,111 and 10,000 ps. The func SDC's port delays count from the registers
  sign-off picks at SS (``u_sum_in/u_soft_symbol/raw[0][393]`` for ``clk``,
  ``u_cfg_port/command_wdata[13]`` for ``reg_clk``); sign-off picks its own at
  TT and FF. In shift the ``clk`` register differs from sign-off's
  (``u_result_out/payload[284]``), most likely because sign-off reads copies
  of the kit's clock-gate views without their ``when`` conditions, which with
  ``scan_en`` at 1 stop the clock in the flow's timer; both registers sit near
  the mean arrival (not yet measured).
- ``make check_views_bad`` rejects all ten spoiled copies, each with its line: a
  pin moved to the wrong edge, the M8 obstruction left out, an unknown LEF
  line, a setup arc 5 ps off, a hold arc left out, the SS model as the FF one,
  ``scan_en`` at 0 in shift, a 20 ps uncertainty, an unknown SDC command and a
  missing model.

The views that r16 itself wrote (``flow/views.tcl`` of 55f87f6) fail: 2,413
mismatches. The LEF obstructs only the drawn shapes (20 to 61% of the outline
on M5 to M9), so a top-level router would route over the block. The models
were written without the extracted parasitics (the SPEF was written but never
read back) and with the clock ports' driver counted in, so every arc is off:
setup and hold by up to 97 ps, clock to output by up to 190 ps
(``scan_out[9]``, SS) and the insertion by up to 69 ps. There was no shift
SDC and no ``acq_func.sdc``; the func SDC itself equalled ``flow/acq.sdc``.
Integration must not use the r16 views as written.

Signed off and not
------------------

The block is signed off. One ``make signoff`` of the r35 layout from a clean
checkout gives ``SIGNOFF PASS`` with 29 checks passing and nothing pending,
and every check of the project's own passes on the final design. Setup holds
at every corner in both modes (+25.0 ps at SS in ``func``) and hold by
+10.0 ps at FF. The clock slew is at most 39.9 ps at TT. DRC ran on 77 of the die's 384 windows;
ASAP7 has no LVS deck (the metal and vias were traced) and no antenna rules.
Timing through the SRAMs rests on typical-only views with a 10% derate, so
it is an estimate, as are the macro power and the IR drop that rests on it.

The committed LEF and Liberty models in ``views/`` are held by sign-off's
``rebuilt`` check to the ones each run builds (it passed in r35), and by
``make check_views`` to the routed design. Not covered by any check: the GDS
against the LEF (sign-off's DRC and LVS read the GDS, not the abstract), the
netlist against the Liberty's arcs beyond the ports, the shift mode's timing
as a model (there is none), and the neighbours' side of every budget.
