r19: gated leaves and hold margin
=================================

All figures below come from clock-tree and global-route **estimates on r16's
placement** (``3_scan.odb`` of r16, commit 55f87f6, run again through the new
``flow/cts.tcl``). Nothing was routed in detail and sign-off was not run. The
one exception is the ECO-stage check at the end, which ran the new
``flow/eco.tcl`` on r16's routed ``5_route.odb``.

Cause
-----

1. Clock slew. Sign-off's ``clocks`` check failed at 3 pins. The worst was
   67.7 ps at TT against a 60 ps limit, at ``u_mbist/fail[1]``. With
   ``-clk_nets``, the tree builder clusters sinks only on large nets. The
   tool lines for the three small nets say how many sinks each has, and none
   of the three gets a "sinks after clustering" line::

     [INFO CTS-0010]  Clock net "u_mbist/gclk" has 54 sinks.
     [INFO CTS-0023]  Original sink region: [(25552, 26319), (169873, 117579)].
     (u_regs/gclk, 52 sinks, and reg_clk, 82: the same, no clustering)
     [INFO CTS-0019]  Total number of sinks after clustering: 16.   (u_fft/u_peak, 457 sinks)

   So ``u_mbist/gclk`` got a plain H-tree over 107 x 68 um, and its four
   leaves spanned 67 to 82 um on their longer side. All 54 of its registers
   had a tree (every gate's net is on the ``-clk_nets`` list). The
   30 um cap never applied to them.

   A walk of the whole clock network from ``clk`` and ``reg_clk``, through
   buffers and gates (TT, r16's SPEF, which matches sign-off's 67.7 ps),
   shows:

   * the long leaves: ``clknet_2_0__leaf_u_mbist/gclk``, 74 x 76 um, 67.7 ps;
     the other three mbist leaves at 35 to 42 ps; and
     ``clknet_leaf_27_u_traceback/trace_clk``, 56 x 7 um to 6 sinks;
   * the dense survivor (ACS) leaves: 30 sinks on a BUFx8, 54.6 ps
     (``clknet_leaf_13``), 53.1 and 51.3 ps. They meet 60 but not the 50 ps
     aim;
   * ``clk_trunk_gates_net``: one BUFx24 drives the 7 gates over 136 x 94 um,
     with no tree, and shows 124 ps at the gate inputs. These are not
     register pins, so sign-off doesn't judge them;
   * ``clknet_3_{2,3,6}_0_clk_trunk_tap_net``: 70 to 94 ps at the inputs of
     the leaf buffers (upper levels of the tap tree, also not register pins).

2. Hold read by the flow against sign-off's. I compared the flow and sign-off
   on r16's final database with the FF Liberty files:

   * one corner, the SPEF read after the SDC: worst hold +1.9 ps. That equals
     sign-off's worst. But ``scan_in[6]`` read +12.0 ps here, against
     sign-off's +2.3 ps;
   * the cause: ``acq.sdc`` counts the port budgets from the register nearest
     the mean clock arrival (``at_mean_arrival``). It picks that register
     from whatever arrivals the timer holds when the SDC is read. The flow
     reads the SDC before any parasitics (in ``eco.tcl``, ``final.tcl``,
     ``cts.tcl`` after the tree, and ``route.tcl``). It therefore picked
     ``raw[0][1037]``, which arrives at 169.6 ps early at FF, against
     sign-off's ``rotate_low_q1[3]`` at 159.8 ps. That moved every input's
     hold by about 10 ps. Sign-off reads the SPEF, then the SDC, then the SPEF
     again;
   * the SEQ Liberty files: sign-off reads copies without
     ``when : "(ENA) + (!ENA * SE)"`` on GCLK's timing arcs (10 lines in each
     file; the power arcs and the pulse-width check keep theirs). The flow
     read the kit's files, which leave the gated registers untimed whenever
     SE or ENA is held;
   * corners: sign-off times SS, TT and FF. The flow timed SS and FF only.

Fix
---

``flow/corners.tcl``:

* three corners (SS TT FF), unless a stage names fewer;
* the SEQ files are copied into ``$BUILD_DIR/lib`` with the GCLK timing
  ``when`` removed. The copies are byte for byte sign-off's (compared with
  ``cmp``);
* ``read_constraints MODE PARASITICS``: reads the SDC with the tree built,
  then runs the parasitics command again;
* ``read_spef_corners``;
* ``hold_by_mode``: hold at each corner with ``scan_en`` held at 0 (func),
  then at 1 (shift).

``flow/cts.tcl``:

* LEAVES. Every clock net is found by structure (from the ports, through
  buffers and ICG CLK to GCLK). A net that drives sinks over more than 45 um
  on a side is cut at its widest gaps into groups within the 30 um cap. Each
  further group gets a copy of the leaf buffer on the same input net, so the
  sinks keep their level. Where a gate or a port drives the sinks directly
  (a net without a tree), each group gets a BUFx8 instead. Then, over up to
  three rounds, any leaf whose worst clock pin reads more than 45 ps at TT
  (placement estimate, propagated clocks) gets a stronger driver (BUFx8 to
  x12f to x16f).
* The SDC with the tree is read after the balance, on placement parasitics,
  through ``read_constraints``. Until then the clocks are only set
  propagated.
* Hold repair covers SS, TT and FF with both modes' paths at once
  (``scan_en`` free). The margin is ``hold_margin 15``; the reason is written
  in the script. Setup keeps its 5 ps margin, and ``report_corners`` and
  ``hold_by_mode`` print every corner and mode.

``flow/eco.tcl``, ``flow/final.tcl``: extract, read the SPEF for each
corner, the SDC of the func mode, the SPEF again. Then ``report_corners`` and
``hold_by_mode``.

``flow/repair.tcl``, ``flow/report_timing.tcl``: ``set corners SS`` and
``corners.tcl`` in place of ``platform.tcl``. These stages run before the
tree and handle setup only. Their slack is unchanged: on r16's
``3_place.odb`` both setups read -14.75 ps setup, -60.54 ps TNS and
+27.06 ps hold.

A first try (run A) added a new buffer level under each long leaf. That
also split the traceback leaf, raised the traceback branch's middle, and
cost 12.6 ps of skew at SS (78.9 ps, against 66.3). Run A2, the script as
committed, copies the leaf buffer instead. Giving ``clk_trunk_gates_net`` to
the tree builder as well (run B) raised the balance target from 284.1 to
312.1 ps at SS (+28 ps of insertion against a 350 ps limit), so B was
dropped and that net stays as it is.

Tool lines (A2)::

  stage cts: leaf clknet_2_0__leaf_u_mbist\/gclk spans 73.7 x 76.1 um to 9 sinks, split in 3
  stage cts: leaf clknet_2_1__leaf_u_mbist\/gclk spans 81.3 x 16.5 um to 13 sinks, split in 2
  stage cts: leaf clknet_2_2__leaf_u_mbist\/gclk spans 4.8 x 76.7 um to 13 sinks, split in 2
  stage cts: leaf clknet_2_3__leaf_u_mbist\/gclk spans 66.5 x 14.9 um to 19 sinks, split in 2
  stage cts: leaf clknet_leaf_27_u_traceback\/trace_clk spans 56.1 x 7.0 um to 6 sinks, split in 2
  stage cts: 5 clock nets split (over 45.0 um), 6 leaf buffers added
  stage cts: leaf round 0, worst clock pin slew 52.0 ps at TT, 3 drivers stronger
  stage cts: leaf round 1, worst clock pin slew 47.1 ps at TT, 1 drivers stronger
  stage cts: leaf round 2, worst clock pin slew 45.3 ps at TT, 0 drivers stronger
  stage cts: balance round 0, target 284.1 ps, 18 delay buffers
  stage cts: 2 delay buffers in front of single registers that came early
  [INFO RSZ-0032] Inserted 2363 hold buffers.
  stage cts: SS setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 17.2 ps, TNS 0.0 ps
  stage cts: TT setup WNS 286.5 ps, TNS 0.0 ps, hold WNS 17.2 ps, TNS 0.0 ps
  stage cts: FF setup WNS 352.9 ps, TNS 0.0 ps, hold WNS 13.3 ps, TNS 0.0 ps
  stage cts: shift FF hold WNS 13.3 ps, TNS 0.0 ps   (func and shift equal at every corner)

Before and after
----------------

How each figure was measured:

* "CTS" means after the stage, with placement estimates (``set_wire_rc
  -clock -layer M5``);
* "GRT" means after the route stage's global route (same layers and
  adjustments), with the estimated RC written to SPEF, before that stage's
  own repair;
* each corner was timed in its own session, as sign-off does: the SPEF, the
  SDC, the SPEF again, and sign-off's SEQ copies;
* slew is the worst register or macro clock pin, rise;
* insertion and skew cover the register and macro clock pins that ``clk``
  reaches (``scripts/clock_tree.tcl``'s sinks);
* hold is the same in func and shift at every corner below.

Table::

                                        r16 tree          r19 tree (A2)
  CTS  clock slew TT, worst              87.6 ps (mbist)   46.6 ps (ACS leaf 13)
       pins over 60 / over 50 ps         3 / 21            0 / 0
  CTS  insertion / skew SS               337.8 / 66.3      337.8 / 76.0 ps
  CTS  insertion / skew FF               225.0 / 46.3      225.0 / 49.8 ps
  CTS  setup SS                          +5.2              +5.1 ps
  CTS  hold SS / TT / FF, both modes     +17.3/+14.3/+7.1  +17.2/+17.2/+13.3 ps
  GRT  clock slew TT, worst              90.5 ps (mbist)   57.9 ps (ACS leaf 18)
       pins over 60 / over 50 ps         4 / 104           0 / 79
  GRT  insertion / skew SS               346.7 / 70.1      346.7 / 84.4 ps
  GRT  insertion / skew TT               275.2 / 56.2      275.2 / 69.9 ps
  GRT  insertion / skew FF               238.2 / 54.0      238.2 / 63.1 ps
  GRT  setup SS (func)                   -21.0             -22.4 ps (route stage repairs)
  GRT  hold SS / FF, both modes          +13.2 / -3.8      +11.7 / -11.2 ps (route stage repairs)
  tree builder buffers                   429               429
  leaf copies / stronger leaf drivers    0 / 0             6 / 4
  balance delay buffers                  22 + 2            21 + 2
  hold buffers (CTS stage)               2,405             2,363
  CTS stage run time                     300 s, 8 threads, 2 corners
                                                           826 s, 4 threads, 3 corners, busy machine

r16's routed design gave 67.7 ps slew at TT (SPEF) and, at SS,
314.8 ps of insertion and 60.7 ps of skew. Its GRT estimates read about
32 ps (insertion) and 9 ps (skew) above those routed figures.

The flow's timing setup against sign-off's, on r16's routed database
(``flow/eco.tcl`` as now written, one SPEF read for each of SS, TT and FF)::

                    old eco stage   new eco stage          sign-off r16
  setup SS          +29.9           +29.9                  +29.9 ps
  hold SS           +0.1            +5.5 (func = shift)    +5.4
  hold TT           -               +5.3                   +5.2
  hold FF           -1.6            +1.9                   +1.9

What was not checked
--------------------

* No detailed route and no sign-off run. The slew, skew and hold figures are
  estimates. No SPEF of the new tree exists.
* Skew got worse. At SS the CTS estimate reads 76.0 ps against r16's 66.3.
  At GRT it reads 84.4 against 70.1, above the project's 80 ps limit on
  estimates. The cause is the mbist branch. The copies of its leaf buffers
  sit close to their groups, so those groups come early: 261.8 to 264.5 ps
  against a target of 284.1 ps. They are 20 to 22 ps early, which is under
  the 30 ps threshold for delay in front of single registers, so nothing
  delays them. The next try is to lower that threshold to 15 ps, or to add a
  BUFx2 in front of any leaf copy whose group comes early. After that, judge
  SS skew again at GRT. The routed figure may fall some 9 ps below the GRT
  one, as r16's did, but that was not measured.
* The ACS leaves read up to 57.9 ps at TT on GRT estimates. That is under 60
  but over the 50 ps aim. Their drivers are at BUFx12f or BUFx16f already.
  A 40 ps target (run A3) made the leaf round no better (45.3 ps at
  placement), so smaller clusters are the next step: ``-sink_clustering_size
  24``, or a second tree-builder call for that branch.
* ``flow/route.tcl`` (not mine to edit) still reads the SDC before any
  parasitics. It should call ``read_constraints free {estimate_parasitics
  -global_routing}`` after ``global_route`` instead. It repairs hold at
  10 ps on GRT, after the CTS stage's 15 ps.
* ``flow/views.tcl`` and ``scripts/clock_tree.tcl`` still read the kit's
  SEQ files and read the SDC before the SPEF.
* The Makefile keys of ``repair`` and ``timing`` list ``flow/platform.tcl``.
  Those stages now source ``flow/corners.tcl``, so their keys should list it.
* Not run at all: the ECO stage's extraction on a new routing, the final
  stage (changed like ``eco.tcl``, but not run), and the pre-tree stages
  with ``corners.tcl``, apart from the load check above.
* ``clk_trunk_gates_net`` (7 gates, 124 ps at their inputs at TT) and the
  upper tap-tree nets (up to 94 ps at leaf-buffer inputs) stay as they are.
  None of these are register pins.

After this run
--------------

Two changes followed without a run of their own: the single-register delay
threshold in ``flow/cts.tcl`` fell from 30 to 15 ps, aimed at the early
registers of the split leaves that set the 84.4 ps, and ``flow/route.tcl``
reads its constraints after the global routes, as the other stages do. Both
are judged in the next full run.
