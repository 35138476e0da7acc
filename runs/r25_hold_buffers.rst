r25: where the hold buffers are, and why
========================================

The block carries 9,851 hold buffers, 4,394 from the tree stage
(``repair_timing -hold -hold_margin 15`` on placement estimates) and 5,457
from the routing stage (``-hold_margin 20`` on global routes). They are
BUFx2 cells of 718.1 um2, 5.2% of the cell area. Hold at FF is still only
+6.4 ps. This run reads where they are and why on the databases of r24, a
clean rebuild of the r22 design at 30f95b0 (the stages have not changed since
b41aa3a). No layout was changed.

What was run:

* r24 itself, stage by stage into its own build folder, and its sign-off.
  r25 only read them.
* The tree stage, unchanged, on a link to r24's ``3_scan.odb`` in a scratch
  folder, with ``repair_timing`` wrapped by ``scripts/hold_repair_probe.tcl``.
  The wrapper writes every endpoint under 40 ps at SS, TT and FF, with
  ``scan_en`` free, held at 0 and held at 1, before and after the hold
  repair, and every cell that the repair added. The routing stage ran the
  same way on r24's ``4_cts.odb`` and stopped after its hold repair, so no
  detailed routing ran.
* ``scripts/hold_paths.tcl`` on r24's final database with the final stage's
  SPEF, and ``scripts/clock_delay_buffers.tcl`` on the same database, one
  corner a session. ``scripts/hold_buffers.py`` makes the tables below from
  their files.

The reruns used 4 threads, not the Makefile's 8, to stay within the
machine's share. They repeat the stages all the same. The tree stage's copy
prints every ``stage`` and ``RSZ`` line of r24's log unchanged, and both
copies insert as many hold buffers as r24::

  [INFO RSZ-0046] Found 3468 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4394 hold buffers.
  stage cts: 1786 delay buffers in front of single registers that came early
  ...
  [INFO RSZ-0046] Found 5612 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5457 hold buffers.

r24 repeats r22 in every figure that we compared:

=====================================  ======================  ======================
figure                                 r22                     r24
=====================================  ======================  ======================
hold buffers, tree / routing stage     4,394 / 5,457           4,394 / 5,457
single-register delay buffers          1,786                   1,786
hold at sign-off, SS / TT / FF         +16.3 / +10.6 / +6.4    +16.3 / +10.6 / +6.4
                                       ps, both modes          ps, both modes
setup at sign-off, SS func             +32.3 ps                +32.3 ps
cell area, power at the workload       13,790.3 um2, 118.0 mW  13,790.3 um2, 118.0 mW
skew, SS / TT / FF (extracted)         45.1 / 37.4 / 37.0 ps   45.1 / 37.4 / 37.0 ps
=====================================  ======================  ======================

The design has 10,936 scan flip-flops (the 10,062 of the first placement
and the 874 of the block interleaving), on 10,920 register-to-register scan
hops and 16 chain inputs.

Where the buffers are
---------------------

Each buffer is counted once, for the endpoint beyond it that had the worst
slack before the repair. The endpoints are found through logic, since the
repair also buffers gate inputs a few levels ahead of a register or macro.
A scan hop is the QN of one register to the SI of the next, through buffers
only.

===============================  ==========  =============  =====
path                             tree stage  routing stage  both
===============================  ==========  =============  =====
scan shift hop                   3,467       4,993          8,460
functional register to register  125         280            405
input port to register           312         39             351
macro pin (into an SRAM)         490         145            635
other                            0           0              0
total                            4,394       5,457          9,851
===============================  ==========  =============  =====

Every macro-pin buffer sits on a register-to-SRAM input. The input-port
buffers are on ``sum_data`` (204), ``cfg_wdata`` (58), ``sum_tag`` (55),
``scan_in`` (15) and ``cfg_addr`` (12), and seven on ``cfg_req``,
``res_ready``, ``scan_en`` and ``cfg_write``, all into the first register
behind the port.

The corner that needed them is FF for nearly all of the routing stage's
buffers. A buffer is counted under a corner when its endpoint was under the
stage's margin there before the repair.

========================  ==========  =============
under the margin at       tree stage  routing stage
========================  ==========  =============
FF only                   2,068       5,098
TT and FF                 911         241
SS, TT and FF             1,302       12
none of them              113         106
========================  ==========  =============

The buffers of the last row have an endpoint that came under the margin
only during the repair, as other buffers and sizing changed its loads.

By mode, every buffer but two was needed in func and in shift alike, with
the same slack to the tenth of a picosecond. The two others fix the path
from ``scan_en`` to one SE pin, which is timed only with ``scan_en`` free.
By the pin that each mode actually captures, the 8,460 hop buffers and the
15 on ``scan_in`` serve only the shift mode, the two on ``scan_en`` neither,
and the other 1,374 only the functional mode (see Modes below).

By unit, the endpoint's instance path:

=============================  =======  ========  ===========  =====  =====
unit                           buffers  scan hop  reg to reg   port   macro
=============================  =======  ========  ===========  =====  =====
``u_sum_in/u_soft_symbol``     3,415    3,108     300          7      0
``u_traceback``                1,361    1,360     0            1      0
``u_result_out``               884      830       52           2      0
``u_fft``                      827      802       25           0      0
``u_sum_in``                   731      469       0            262    0
SRAM wrappers (``u_*_bank``)   635      0         0            0      635
``u_survivor/u_symbol_fetch``  626      620       0            6      0
``u_survivor/u_acs_array``     616      616       0            0      0
``u_cfg_port``                 240      161       6            73     0
``u_fft/u_peak``               226      208       18           0      0
``u_wipe``                     138      136       2            0      0
``u_mbist``                    51       51        0            0      0
``u_regs``                     36       36        0            0      0
``u_survivor`` (own logic)     36       34        2            0      0
``u_survivor/u_bmu``           21       21        0            0      0
reset synchronizers            4        4         0            0      0
top level                      4        4         0            0      0
=============================  =======  ========  ===========  =====  =====

``u_traceback`` includes ``u_reencoder``, and ``u_fft`` its twiddle ROMs.

Slack before the repair
-----------------------

Slack in ps at FF, with ``scan_en`` free, of the endpoints that got buffers,
read just before each stage's hold repair. With ``scan_en`` at 0 or at 1 the
figures are the same.

=============  ===============================  =======  ======  =======  ========  ========  ===========
stage          path                             under 0  0 to 5  5 to 10  10 to 15  15 to 20  20 and over
=============  ===============================  =======  ======  =======  ========  ========  ===========
tree           scan shift hop                   1,215    247     425      1,490     90        0
tree           functional register to register  20       8       33       45        19        0
tree           input port to register           238      60      11       3         0         0
tree           macro pin                        311      98      43       34        4         0
routing        scan shift hop                   15       44      204      225       4,490     15
routing        functional register to register  0        0       0        33        160       87
routing        input port to register           0        0       0        3         36        0
routing        macro pin                        0        23      66       33        19        4
=============  ===============================  =======  ======  =======  ========  ========  ===========

Worst and median slack in ps of the same endpoints at each corner (the
number under 40 ps in brackets, since only those were written):

=======  ===============================  =========  =====================  =====================  =====================
stage    path                             endpoints  SS                     TT                     FF
=======  ===============================  =========  =====================  =====================  =====================
tree     scan shift hop                   2,702      -16.8 / +32.7 (2178)   -29.5 / +20.1 (2702)   -39.4 / +11.4 (2702)
tree     functional register to register  109        +26.8 / +36.8 (40)     +6.6 / +24.0 (109)     -11.4 / +11.4 (109)
tree     input port to register           131        -15.6 / +2.8 (130)     -12.2 / -4.6 (130)     -15.5 / -8.1 (130)
tree     macro pin                        212        +31.5 / +36.1 (5)      -4.9 / +22.0 (184)     -28.1 / +1.8 (212)
routing  scan shift hop                   4,873      +5.4 / +35.1 (199)     +3.2 / +27.7 (4869)    -4.5 / +17.2 (4873)
routing  functional register to register  279        over 40                +24.8 / +31.9 (274)    +10.7 / +18.5 (279)
routing  input port to register           39         +32.9 / +32.9 (1)      +22.5 / +32.2 (39)     +12.8 / +17.5 (39)
routing  macro pin                        95         over 40                +18.4 / +26.8 (61)     +2.0 / +10.9 (95)
=======  ===============================  =========  =====================  =====================  =====================

The tree stage repairs real violations, most of them on scan hops between
two branches of the tree, on the inputs of the sum stream and the register
port, and on SRAM inputs. The routing stage found seven endpoints under 0
(WNS -4.5 ps, TNS -7.7 ps) and buffered 5,286 endpoints. 4,490 of its hop
buffers went to hops that read 15 to 20 ps. The tree stage had left them
there, since its margin is 15 ps, and the global routes moved these
endpoints by a median of +0.4 ps. Only 531 endpoints were buffered by both
stages. The routing stage's buffers are therefore the 5 ps between the two
margins, not a loss of hold on the way to routing.

A scan hop without skew reads about +17 to +24 ps at FF, which is the
clock-to-QN delay of about 31 ps less the SI hold time (3 to 7 ps) and the
8 ps of uncertainty. That lies under a 20 ps margin, so the routing stage
buffers a hop whatever its skew.

Skew on the scan hops
---------------------

On the final database, extracted, shift mode, over the 10,920 hops: launch
clock latency (early) minus capture latency (late), in ps, as each hold
check counts them, then with the timer's credit for the common clock path
added back, and the late arrivals alone at SS.

===============================  =========  ==========  ==========  ==========  ========  =======  ===========
figure                           under -40  -40 to -30  -30 to -20  -20 to -10  -10 to 0  0 to 10  10 and over
===============================  =========  ==========  ==========  ==========  ========  =======  ===========
FF, launch minus capture         11         277         10,030      492         107       3        0
FF, with common-path credit      7          70          429         666         9,146     600      2
TT, with common-path credit      25         176         490         643         9,053     515      18
SS, with common-path credit      185        344         340         824         8,745     458      24
SS, late arrivals only           0          9           80          206         5,148     5,193    284
===============================  =========  ==========  ==========  ==========  ========  =======  ===========

The tree itself puts the two ends of a hop within 10 ps of each other on
all but 579 hops (late arrivals only). The hold check sees about -24 ps at
FF before credit, mostly the 5% early and 5% late derates on about 190 ps of
latency. The common-path credit takes that back where the two registers
share most of their clock path, and not where the hop joins two branches:

============  =====  ===========  ==========  ==============  =======  =============  ==========
hop           hops   skew median  skew worst  hops buffered   buffers  slack, no      slack
                                                                       buffer         worst
============  =====  ===========  ==========  ==============  =======  =============  ==========
same leaf     7,679  -0.7         -13.6       4,593           4,609    +23.5          +17.4
same branch   2,348  -5.2         -26.0       1,831           2,028    +24.4          +13.9
other branch  893    -20.6        -46.7       861             2,044    +20.8          +6.4
============  =====  ===========  ==========  ==============  =======  =============  ==========

Skew is the credited skew. The first slack column is the median over the
hops without a buffer, the second the worst hop. All figures are at FF, in
ps.

A branch is the tree below the tap or below one clock gate. The chains are
ordered by placement, so 893 hops run from one branch to another (for
example from ``u_cfg_port`` on the tap to ``u_sum_in/u_soft_symbol`` behind
its gate). They are 8% of the hops and carry 24% of the 8,681 buffers on
hops, among them 1,522 of the tree stage's 3,467 hop buffers, most of which
fix real violations (median -8.8 ps before the repair). The same-leaf hops carry
3,930 of the routing stage's hop buffers, for a median of +17.4 ps before
the repair. 6,388 hops have one buffer, 897 two or more, and 3,635 none.
The 8,681 buffers on hops are 221 more than the 8,460 counted as hop
buffers above, because a buffer on a QN net that also feeds logic is
counted for the endpoint that needed it most.

What the stages predicted
-------------------------

Hold WNS in ps as the stages print it, against sign-off:

===============================================  ============  =====  =====  =====
reading                                          scan_en       SS     TT     FF
===============================================  ============  =====  =====  =====
tree stage before its repair (placement)         free, 0 or 1  -16.8  -29.5  -39.4
tree stage after its repair (placement)          free, 0 or 1  +21.2  +17.2  +9.6
routing stage after its repair (global routes)   0 or 1        +34.8  +27.0  +20.0
routing stage, end (global routes)               free          +35.1  +27.0  +18.2
ECO stage (extracted)                            0 or 1        +16.3  +10.6  +6.4
final stage (extracted)                          0 or 1        +16.3  +10.6  +6.4
sign-off r24 (extracted afresh)                  0 or 1        +16.3  +10.6  +6.4
sign-off r22                                     0 or 1        +16.3  +10.6  +6.4
===============================================  ============  =====  =====  =====

The final stage's reading equals sign-off's at every corner and in both
modes, so the flow's extraction is as good a guide as sign-off's here. The
line after the routing stage's repair comes from its copy in this run, since
the stage itself prints only the reading with ``scan_en`` free at its end.
Each repair reaches its margin, and the steps after it in the same stage
take some of it back. The tree stage's repair reports +15.0 ps and its
legalization leaves +9.6 ps at FF. The routing stage's +20.0 ps becomes
+18.2 ps after its incremental routing and leaf sizing.

Per endpoint, FF, over the endpoints that both readings list:

=================================================  =========  ======  =====  =====  =====
step                                               endpoints  median  5%     1%     worst
=================================================  =========  ======  =====  =====  =====
tree stage after repair to routing before repair   15,043     +0.8    -8.4   -12.8  -24.7
routing before repair to routing after repair      15,003     +0.0    -0.9   -1.5   -5.6
routing after repair to final, extracted           15,172     -1.2    -3.3   -5.7   -18.8
=================================================  =========  ======  =====  =====  =====

From global routes to extraction, hops inside one leaf lose at most 9.8 ps
(1% lose more than 3.7), hops inside one branch at most 12.1 ps and other
endpoints at most 11.8 ps. Only hops between branches lose more, up to
18.8 ps, and they set sign-off's worst paths. The worst at FF in both modes
is a hop with no buffer, from ``u_cfg_port/access_wdata[21]`` on the tap to
``u_sum_in/u_soft_symbol/cordic_y[0][204]`` behind its gate. It read
+22.2 ps after the routing stage's repair, so the 20 ps margin never
touched it, and +6.4 ps extracted::

  160.7 ^ u_cfg_port/access_wdata[21]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  192.3 v u_cfg_port/access_wdata[21]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  192.4 v u_sum_in/u_soft_symbol/cordic_y[0][204]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  174.1 ^ u_sum_in/u_soft_symbol/cordic_y[0][204]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.0   clock uncertainty
   -2.9   clock reconvergence pessimism
    6.8   library hold time
    6.4   slack (MET)

So the 20 ps margin covers the steps of every endpoint but the cross-branch
hops with about 8 ps to spare, and does not cover those.

Modes
-----

The tree and routing stages repair with ``scan_en`` free, so their repairs
see it at neither value. Their reports (``hold_by_mode``), the ECO and final
stages and sign-off hold it at 0 in func and at 1 in shift.

The two modes read the same because the scan flip-flop's SI and D hold
checks do not depend on SE in the timer. The kit's SDFH cells give each of
them two checks with a ``when`` on SE and one without. Case analysis on
``scan_en`` switches off the conditional ones (``report_disabled_edges``
lists them), and the unconditional one stays. Every SI check is timed in
func and every D check in shift, and the worst path of both modes is the
same SI path. That path does not pass through the scan multiplexer's
select (SE). It runs from QN into the multiplexer's scan input (SI).
OpenSTA's ``sta_cond_default_arcs_enabled``
would switch the unconditional checks off, but it also switches off the
unconditional clock-to-QN arc of every register, so no path launched by a
register is left. We tried it, and dropped it. Split by pin instead, on the
final database (ps):

======  ========================  =========================
corner  worst SI check (shift)    worst other check (func)
======  ========================  =========================
SS      +16.3                     +38.6
TT      +10.6                     +26.3
FF      +6.4                      +13.8
======  ========================  =========================

Sign-off's figure for func is therefore a shift path. The functional mode
alone has +13.8 ps at FF. A hold violation on a scan hop still matters,
because shift is timed at FF like any other mode.

The delay buffers in front of single registers
----------------------------------------------

The tree stage gives every register that arrives more than 15 ps before the
balance target a BUFx2 for each 15 ps. In r24 that is 1,786 buffers in
front of 1,767 registers (19 have two), beside 15 in front of the branches.
The database shows the same count. We took the 1,786 out of a copy of the
final database and compared the tree and hold on placement estimates, with
and without them:

=======================================  ==========  ==========  ==========
figure (placement estimates)             SS          TT          FF
=======================================  ==========  ==========  ==========
skew with them                           59.5 ps     57.1 ps     56.3 ps
skew without them                        75.4 ps     69.4 ps     66.1 ps
hold WNS with / without                  +36.4 /     +23.1 /     +10.0 /
                                         +19.9 ps    +14.4 ps    -0.1 ps
endpoints under 20 ps with / without     0 / 1       0 / 9       908 / 1,103
=======================================  ==========  ==========  ==========

Extracted, with them, the skew is 45.1, 37.4 and 37.0 ps. The estimates read
about 14 ps more, so without them the skew would come to about 61 ps at SS,
inside the specification's 80 ps and just over the plan's 60. They buy
about 16 ps of skew at SS and about 200 fewer endpoints under 20 ps at FF,
so on balance they cost no hold buffers. Of the tree stage's hold buffers,
960 fix paths into delayed registers and 1,111 paths out of them.

Their power at TT, as an estimate with the clock toggling every cycle at
900 MHz (gating and the workload left out): 2.31 mW internal, 0.48 mW to
switch the 1,011 fF of their input pins and the 72 fF of their output wires,
and 0.01 mW leakage, about 2.8 mW in all, against 118.0 mW for the block at
the workload. The hold buffers, at 0.1 transitions a cycle on their nets
(also an estimate), take about 0.65 mW, 66 nW each.

What this points to
-------------------

No layout changes in this release. These are the changes for the next
build, each with what we expect it to save. The figures are estimates from
r24's databases and none was built.

============================================  =====================  ================================
change                                        buffers saved          power saved (TT)
============================================  =====================  ================================
routing stage's margin 20 to 15 ps, with      about 4,700            about 0.3 mW
the cross-branch hops kept at 20 ps
scan chains stitched within each clock        about 1,800            about 0.1 mW
branch, with one hop at each branch change
delay cells (HB1xp67 to HB4xp67) allowed      about 1,080 cells      little
for hold repair, on chains of two or more
single-register delay buffers only for        about 1,550, net of    about 2.7 mW
registers 30 ps early or more                 200 more hold
============================================  =====================  ================================

* Routing margin. At 15 ps the routing stage would have buffered about 530
  endpoints with about 650 buffers, and about 770 buffers with the
  cross-branch hops kept at 20 ps. Unbuffered, the endpoints left between
  15 and 20 ps lose at most 12.1 ps to extraction unless they cross
  branches, so they would read at least +2.9 ps at FF. Cross-branch hops lose up to
  18.8 ps and need their own 20 ps (extra hold uncertainty on their capture
  pins in the stage, for example) or the change below.
* Chains within branches. The scan stage orders each chain by placement.
  Grouped by the clock gate that drives each register (known before the
  tree), a chain crosses a branch only where it moves to the next group, at
  most seven times, at some cost in scan wire. The 893 cross-branch hops
  carry 2,044 buffers today and set the worst hold at sign-off. This change
  and the one above share about 500 buffers, the routing stage's on
  cross-branch hops.
* Delay cells. The dont_use pattern ``*xp*`` bars the kit's HB cells. An
  HB4xp67 gives about 35 ps at FF (about 69 ps at SS) against about 14 ps
  for a BUFx2, at 1.4 times its area. 2,584 buffers stand in chains of two
  to five, which about 1,500 delay cells would replace.
* Single-register delay buffers. With the step kept at 15 ps and a threshold
  of 30 ps, only the 19 registers that got two buffers would get any. The
  cost is up to 16 ps of skew, inside the 80 ps, and about 200 more hold
  buffers at FF.

Reading each mode by the pin that it captures saves no buffer, since the
shift mode needs every hop buffer that the margin calls for. The functional
mode's own figure (+13.8 ps at FF) is a reading of ours, and sign-off's
figure stands as it is.

Not run or not checked
----------------------

* The changes above were not built, so their savings and the hold they would
  leave are estimates from r24's readings.
* The routing stage's copy stopped after its hold repair. Its setup repair,
  incremental routing, leaf sizing and detailed routing did not run, and its
  count was compared only with r24's log.
* The test without delay buffers ran on placement estimates of the final
  placement, with the hold buffers as they are. Its skew and hold are
  estimates, and the extracted figure without them is extrapolated.
* Both power figures are estimates: no activity of the workload was read, the
  clock was taken as toggling every cycle behind its gates, and the hold
  buffers' nets at 0.1 transitions a cycle.
* The SRAM views are typical only, so the macro-pin slacks are estimates.
* The reruns ran at 4 threads. Their counts and stage lines equal r24's at 8.
* Why r21's routing stage needed only 1,497 hold buffers was not read, since
  r21's databases are gone.

Repeating the figures
---------------------

From the repository's root, with ``R`` the build folder of r24
(``build/acq`` of its checkout), ``O`` an empty scratch folder, and the
environment of the Makefile's stages (``FLOW_DIR=$PWD/flow``,
``PLATFORM_DIR=$FLOW_HOME/platforms/asap7``)::

  # tree stage, then routing stage up to its hold repair
  mkdir -p $O/cts && ln -s $R/3_scan.odb $O/cts/
  BUILD_DIR=$O/cts HOLD_STAGE=cts HOLD_OUT=$O/cts \
    openroad -no_init -no_splash -exit -threads 4 -log $O/cts/cts.log scripts/hold_repair_probe.tcl
  mkdir -p $O/route/reports $O/route/logs && ln -s $R/4_cts.odb $O/route/
  BUILD_DIR=$O/route HOLD_STAGE=route HOLD_OUT=$O/route \
    openroad -no_init -no_splash -exit -threads 4 -log $O/route/route.log scripts/hold_repair_probe.tcl

  # final database: cells, scan hops, endpoints, worst paths by mode, hold buffer power
  mkdir -p $O/final
  BUILD_DIR=$O/final HOLD_DB=$R/6_final.odb HOLD_SPEF=$R/6_final.spef HOLD_OUT=$O/final \
    openroad -no_init -no_splash -exit -threads 4 scripts/hold_paths.tcl

  # delay buffers, each corner extracted, and on estimates with and without them
  mkdir -p $O/delay
  for corner in SS TT FF; do
    BUILD_DIR=$O/delay HOLD_DB=$R/6_final.odb HOLD_CORNER=$corner HOLD_SPEF=$R/6_final.spef \
      openroad -no_init -no_splash -exit -threads 4 scripts/clock_delay_buffers.tcl
    BUILD_DIR=$O/delay HOLD_DB=$R/6_final.odb HOLD_CORNER=$corner \
      openroad -no_init -no_splash -exit -threads 4 scripts/clock_delay_buffers.tcl
  done

  # tables
  scripts/hold_buffers.py --probe $O --final $O/final --logs $R/logs \
    --signoff $R/../signoff/acq/report.json

The tables of buffers, slack, skew, stage figures and modes come from
``hold_buffers.py``, the delay-buffer table and the power from the lines
``delay buffers:`` and ``hold paths:`` of the two Tcl scripts. The counts of
the input ports, of the buffers by delayed register and of the margin at 15 ps
were read from the same files by hand.
