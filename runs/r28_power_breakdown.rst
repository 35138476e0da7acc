r28: where the logic power goes
===============================

The block draws 117.98 mW at TT over the workload in r24's sign-off. The
macros take 76.80 mW of it (their Liberty power plus the 3.5 and 3 mW that
sign-off adds to each), and the logic 41.18 mW, twice the 20 mW that the
specification (Budgets) plans for. This run reads where the logic power goes
and measures a few changes on copies of r24's final database. No layout of
record was changed, and none of the changes was built.

What was run:

* ``scripts/power_breakdown.py`` on r24's sign-off folder. It reads sign-off's
  per-instance power at TT with the workload's activity (``power/instances.tsv``),
  the totals in ``report.json`` and, where the folder has them, the clock log's
  groups, the final netlist and the activity. Its total must equal
  ``report.json``'s logic power within 0.1%, and it does.
* ``scripts/power_probe.tcl`` on a fresh copy of r24's ``6_final.odb`` for
  each change and corner, one corner a session as sign-off runs them. A
  session makes one change, reads the final SPEF of its corner and the SDC
  of its mode, and reports setup and hold. At TT it also sources sign-off's
  ``activity/activity.tcl`` and runs ``report_power``. Power is at TT in
  ``func``, setup at SS in ``func`` and hold at FF in ``func`` and ``shift``.
* ``scripts/clock_tree.tcl`` on the copies without delay buffers, at SS, TT
  and FF, with the final SPEF.

Every session ran at 4 threads in a scratch folder.

Baseline
--------

The probe on the unchanged copy repeats sign-off. ``report_power`` gives
41.149 mW of logic against sign-off's 41.184 mW (0.08% less), and the timing
equals sign-off's at every corner::

  Group                    Internal    Switching      Leakage        Total
  Sequential           1.265556e-02 1.646179e-03 3.124171e-05 1.433298e-02  18.7%
  Combinational        8.875638e-03 9.379669e-03 2.277453e-04 1.848305e-02  24.1%
  Clock                4.354479e-03 3.950396e-03 2.835484e-05 8.333230e-03  10.9%
  probe: none func SS setup WNS 32.3 ps, hold WNS 16.3 ps
  probe: none func FF setup WNS 311.6 ps, hold WNS 6.4 ps
  probe: worst register clock pin slew at TT 42.7 ps

``report.json``'s leakage of 1.83 mW is the whole block's. The macros leak
1.55 mW of it, so the logic leaks 0.29 mW.

Where it goes
-------------

By unit (mW, at TT over the workload):

==============================  =======  ========  =========  ======  =====
unit                            cells    internal  switching  total   share
==============================  =======  ========  =========  ======  =====
u_sum_in/u_soft_symbol          31,339   8.352     3.816      12.223  29.7%
clock tree at the top level     2,335    4.325     3.934      8.287   20.1%
u_fft/u_butterfly               18,149   4.029     2.695      6.763   16.4%
u_survivor/u_acs_array          14,331   2.580     1.879      4.512   11.0%
top level (buffers and glue)    11,726   0.864     0.717      1.589   3.9%
u_survivor/u_symbol_fetch       3,945    1.004     0.215      1.228   3.0%
u_traceback                     2,496    0.886     0.183      1.072   2.6%
u_sum_in                        2,838    0.783     0.174      0.967   2.3%
the other 25 units              20,225   3.094     1.369      4.542   11.0%
logic                           107,384  25.917    14.982     41.184
==============================  =======  ========  =========  ======  =====

The top level's cell count leaves out its 132,822 fill, tap and end cells,
which draw nothing.

By cell class:

=============================  ======  ========  =========  ======  =====
class                          cells   internal  switching  total   share
=============================  ======  ========  =========  ======  =====
registers                      10,936  12.656    1.646      14.333  34.8%
combinational logic            80,685  7.669     6.767      14.657  35.6%
tree builder buffers           527     1.917     3.326      5.258   12.8%
single-register delay buffers  1,786   2.307     0.419      2.739   6.6%
repair and port buffers        3,556   0.447     2.173      2.625   6.4%
hold buffers                   9,851   0.790     0.445      1.236   3.0%
trunk and macro buffers        21      0.100     0.187      0.288   0.7%
branch delay buffers           15      0.020     0.012      0.032   0.1%
clock gates                    7       0.011     0.006      0.017   0.0%
=============================  ======  ========  =========  ======  =====

The registers' power is nearly all internal, and most of that is the clock
pin's. An SDFHx1 flip-flop whose data never changes takes 1.26 fJ a clock
cycle (1.14 uW at 900 MHz), against 1.31 uW for the average register.
Counted at that energy over the cycles that reach each register, the
registers' clock pins take about 10.4 mW (an estimate). About 19 mW of the
logic power is therefore the clock, with sign-off's clock group of 8.33 mW,
and the delay buffers in front of single registers are a third of that
group.

The register groups that take the most (indices folded):

==========================================  =====  =====  ========
group                                       flops  mW     uW each
==========================================  =====  =====  ========
u_sum_in/u_soft_symbol/raw                  1,344  2.172  1.616
u_survivor/u_acs_array/metrics              640    0.890  1.391
u_fft/u_butterfly/g_slot.partial            414    0.707  1.707
u_sum_in/u_soft_symbol/cordic_y             365    0.668  1.830
u_traceback/dec_bits                        512    0.622  1.215
u_survivor/u_symbol_fetch/row_word          512    0.583  1.139
u_result_out/payload                        512    0.543  1.061
u_traceback/u_reencoder/signs               488    0.464  0.951
u_sum_in/u_soft_symbol/cordic_x             352    0.428  1.217
u_fft/u_butterfly/g_slot.product            216    0.409  1.895
==========================================  =====  =====  ========

The script lists 25. A register above 1.3 uW toggles its data often; one
near 1.1 uW is mostly clock.

Changes measured
----------------

Each change was made alone on a fresh copy of the final database. Power is
the logic's at TT with the workload's activity, setup is WNS at SS in
``func`` and hold is WNS at FF in ``func`` and ``shift`` (ps):

==========================================  =======  ======  ======  =====  ============
change                                      cells    logic   saved   SS     FF hold
                                                     (mW)    (mW)    setup  func / shift
==========================================  =======  ======  ======  =====  ============
r24 as built                                --       41.149  --      +32.3  +6.4 / +6.4
single-register delay buffers removed       1,786    38.186  2.963   +32.3  +2.1 / +2.1
the same, registers with two buffers kept   1,748    38.242  2.907   +32.3  +2.1 / +2.1
LVT scan flops to RVT                       10,836   40.491  0.659   -17.4  +13.8 / +13.8
LVT scan flops to RVT, 97 back to LVT       10,739   40.496  0.653   +5.3   +13.8 / +13.8
LVT scan flops to RVT, 379 back to LVT      10,457   40.515  0.634   +20.5  +14.6 / +14.6
LVT scan flops to SLVT                      10,836   43.298  -2.149  +36.3  +0.4 / +0.4
``repair_timing -recover_power 100``        153      41.148  0.001   +32.3  +6.4 / +6.4
``repair_timing -recover_power 50``         153      41.148  0.001   +32.3  +6.4 / +6.4
leaf buffers BUFx8 to BUFx6f (estimate)     372      40.974  0.175   +30.8  +5.1 / +5.1
leaf buffers BUFx8 to BUFx4 (estimate)      372      40.869  0.280   +27.0  +4.3 / +4.3
==========================================  =======  ======  ======  =====  ============

Single-register delay buffers
  The probe finds the tree stage's 1,786 buffers in front of 1,767 single
  registers (19 registers have two), as r25 did. They take 2.739 mW
  themselves in sign-off's table. Removed, with each register put back on
  its leaf net, the logic draws 2.963 mW less. The 0.22 mW beyond the
  buffers' own is less switching on the leaf nets, of which about 0.06 mW is
  the smaller clock pin (0.49 fF for SDFHx1 against 0.57 fF for BUFx2). The
  rest comes from reading the SPEF with the buffer's pin gone, so we take the
  saving as 2.7 to 3.0 mW. The 19 registers with two buffers are worth
  0.056 mW. With all of them gone, the extracted tree reads::

    CLOCK TREE PASS: SS insertion 278.9 ps (limit 350), skew 54.3 ps (limit 80)
    CLOCK TREE PASS: TT insertion 220.8 ps (limit 350), skew 46.2 ps (limit 80)
    CLOCK TREE PASS: FF insertion 192.2 ps (limit 350), skew 43.6 ps (limit 80)

  against 45.1, 37.4 and 37.0 ps with them, inside the plan's 60 ps as well.
  r25 had extrapolated about 61 ps at SS from placement estimates. Keeping
  the 19 registers with two buffers gives the same skew. Hold at FF falls to
  +2.1 ps in both modes with r24's hold buffers as they are, and setup does
  not move.

Threshold voltage of the scan flops
  Nearly every register is an LVT SDFHx1 (10,836 of 10,936). ``swapMaster``
  to the RVT or SLVT twin keeps pins and footprint. The late clock-to-QN,
  averaged over the 10,836 flops, moves as follows (ps):

  ======  =====  =====  =====
  flops   SS     TT     FF
  ======  =====  =====  =====
  LVT     79.4   55.7   41.8
  RVT     106.9  70.9   50.9
  SLVT    64.2   46.4   36.1
  ======  =====  =====  =====

  All RVT saves 0.659 mW (registers' internal power 0.567 mW less, their
  leakage 0.026 mW less) and fails setup at SS by 17.4 ps (TNS -211.1 ps).
  Putting back to LVT both ends of every path under 5 ps, in rounds, leaves
  10,739 flops RVT after three rounds at +5.3 ps and 0.653 mW saved. With a
  32 ps margin, eight rounds left 10,457 RVT at +20.5 ps and had not yet
  converged, saving 0.634 mW. RVT also adds 7.4 ps of hold at FF. SLVT costs
  2.149 mW, gains only 4 ps of setup, takes hold to -0.1 ps at SS and
  +0.4 ps at FF, and brings the SLVT share to 31.83% (34,175 of 107,384
  cells) against the specification's 32%.

Power recovery
  ``repair_timing -recover_power`` with the stages' ``-setup_margin 5`` crashed
  on its first pass (segmentation fault) with the SPEF loaded, also at one
  thread and also with a placement estimate under the SPEF, and on placement
  estimates alone. It ran on global-route estimates, where SS setup reads
  +3.9 ps against +32.3 ps extracted, so under the margin. At 100 and at 50
  percent it made the same 653 moves and stopped::

    [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery
        final |     -0.0% |      653 |   -2.613 | u_sum_in/u_soft_symbol/read_x[23]$_DFF_P_/D
    [INFO RSZ-0141] Resized 653 instances.

  153 cells ended on another master, and the SLVT share fell to 21.70%
  (23,307 cells). Extracted, setup and hold are unchanged and the logic
  saves 0.001 mW. As the flow stands, the resizer gives nothing here.

Hold buffers
  The 9,851 hold buffers (all BUFx2_ASAP7_75t_R) take 1.236 mW at the
  workload, 125 nW each on average and 60 nW at the median, and 1,467 of
  them never toggle. Those that end on scan inputs only (8,034) take
  0.846 mW, since a scan hop follows its register's QN in ``func``. The
  1,038 in front of logic take 0.225 mW, the 651 that feed more than one
  kind of pin 0.148 mW and the rest 0.017 mW. r25's estimate of 0.65 mW
  assumed 0.1 transitions a cycle.

Leaf buffers
  All 372 ``clkbuf_leaf_*`` are BUFx8_ASAP7_75t_SL with a fanout of 28.9 on
  average (3 to 31, 10,748 loads, 1,767 of them delay buffers). They take
  4.285 mW, 1.403 mW internal and 2.873 mW switching their leaf nets, which
  a smaller driver does not change. Swapped in place to one size smaller,
  without legalization or repair (so an estimate), BUFx6f saves 0.175 mW
  (0.201 mW in the tree, 0.026 mW more in the registers, whose clock slew
  rises from 42.7 to 44.8 ps at TT) and costs 1.5 ps of setup and 1.3 ps of
  hold. BUFx4, the next size in the tree stage's own list, saves 0.280 mW at
  58.0 ps of slew, at the edge of the specification's 60 ps.

Enable flops and clock gating
  Synthesis names 4,559 registers with an enable (``$_DFFE_``,
  ``$_SDFFE_``, ``$_SDFFCE_``), and they take 4.660 mW. From the workload's
  activity on each register's CLK and QN pins, we estimate what gating
  them would recover as the idle clock energy (1.26 fJ a cycle) over the
  clocked cycles in which QN does not change. That is an upper bound,
  since a cycle with the enable high and no change counts as idle, and it
  leaves out the gates' own power and any leaf buffer that a gate would
  stop. The estimate is at most 4.05 mW:

  ==========================  =====  =====  =======
  unit                        flops  mW     at most
  ==========================  =====  =====  =======
  u_sum_in/u_soft_symbol      960    0.872  0.846
  u_survivor/u_symbol_fetch   734    0.832  0.821
  u_result_out                608    0.648  0.645
  u_sum_in                    532    0.691  0.532
  u_traceback/u_reencoder     488    0.464  0.439
  u_fft/u_butterfly           256    0.301  0.207
  u_fft                       255    0.392  0.160
  u_fft/u_peak                376    0.171  0.160
  the other units             352    0.288  0.242
  ==========================  =====  =====  =======

  The groups behind most of it are ``u_survivor/u_symbol_fetch/row_word``
  (512 flops, 0.58 mW, no change in the workload), ``u_result_out/payload``
  (512, 0.54 mW, 0.002 changes a cycle), ``u_traceback/u_reencoder/signs``
  (488, 0.44 mW, 0.033), ``u_sum_in/u_soft_symbol/partial`` (448, 0.40 mW,
  0.008), ``u_fft/u_butterfly/hold`` (256, 0.21 mW, 0.149) and
  ``average_x`` and ``average_y`` of the soft-symbol unit (192 each, 0.17 mW
  each, 0.03). The soft-symbol, re-encoder and FFT groups are already
  behind their units' gates, which pass about 83% of the cycles. No RTL was
  changed.

What this points to
-------------------

For the next build, in order of what they save (estimates until built):

* Drop the single-register delay buffers, or keep them only for registers
  30 ps early or more. About 2.9 mW, with skew inside the plan's 60 ps. Hold
  at FF needs its margin again (+2.1 ps as measured), which the routing
  stage's repair would restore with some hold buffers.
* Gate the enable groups above, starting with the symbol fetch's row words,
  the result payload, the re-encoder's signs and the soft-symbol partial
  sums. Up to about 2.0 mW from those four, less the gates' own power. This
  is an RTL change after the freeze, for which this record gives the
  reason.
* RVT scan flops wherever setup allows, kept by the placement stage's
  repair. About 0.65 mW, and 7 ps more hold at FF, which would also save
  some of the hold buffers.
* Leaf buffers one size smaller, about 0.2 mW. Not worth the slew margin on
  its own.

``repair_timing -recover_power`` and SLVT scan flops are not worth pursuing
as they stand.

Not run or not checked
----------------------

* None of the changes was built. Each ran on the final placement and
  routing, with r24's hold buffers and the final SPEF, not with a new tree,
  route and extraction.
* After a buffer was removed its register has no parasitic node of its own
  on the leaf net. The leaf buffers were swapped without legalization. Both
  figures are estimates.
* The gating figure is an estimate from the workload's activity, an upper
  bound as stated, and the power of the gates was not counted.
* The power recovery ran on global-route estimates only, since the resizer
  crashed on the extracted wires and on placement estimates. Its crash was
  not followed further.
* The 32 ps run of the RVT swap stopped after eight rounds, before it met
  its margin.
* The macros' power is Liberty's plus sign-off's additions and was not
  studied. The activity comes from a run without cell delays, so glitch
  power is left out, as sign-off notes.

Repeating the figures
---------------------

From the repository's root, with ``R`` r24's build folder (``build/acq``),
``S`` its sign-off folder (``build/signoff/acq``), ``O`` a scratch folder and
the environment of the Makefile's stages (``FLOW_DIR=$PWD/flow``,
``PLATFORM_DIR=$FLOW_HOME/platforms/asap7``, ``BUILD_DIR=$O``)::

  # breakdown, and the tables of hold buffers, leaves and enable flops
  scripts/power_breakdown.py $S
  make power_breakdown_bad

  # one change (none, delay_all, delay_short, scan_R, scan_SL, scan_R_kept,
  # recover_100, recover_50, leaf_BUFx6f, leaf_BUFx4) at one corner and mode
  PROBE_DB=$R/6_final.odb PROBE_CHANGE=delay_all PROBE_CORNER=TT PROBE_MODE=func \
    PROBE_SPEF=$R/6_final_TT.spef PROBE_ACTIVITY=$S/activity/activity.tcl \
    openroad -no_init -no_splash -exit -threads 4 scripts/power_probe.tcl
  PROBE_DB=$R/6_final.odb PROBE_CHANGE=delay_all PROBE_CORNER=FF PROBE_MODE=shift \
    PROBE_SPEF=$R/6_final_FF.spef openroad -no_init -no_splash -exit -threads 4 scripts/power_probe.tcl

  # tree of an edited copy (PROBE_SAVE writes it)
  ACQ_DB=$O/delay_all.odb ACQ_CORNER=SS ACQ_SPEF=$R/6_final_SS.spef \
    openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl

``PROBE_SAVE`` writes the edited database, after the change or, for
``recover_*`` and ``scan_R_kept``, after the repair, so that the other
corners can be read from it with ``PROBE_CHANGE=none``. ``PROBE_TSV`` writes
the TT session's per-instance power in sign-off's format, and the
differences by class quoted above come from comparing two of them.
