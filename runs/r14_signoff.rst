Whole sign-off of the routed design
===================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 7a7f842, on the r12
routing: the ECO stage (nets renamed, 110 s), the final stage, GDS, views,
the whole ``signoff run`` in ``func`` and ``shift`` at SS, TT and FF, and the
project's own checks on the final database and netlist. The run renewed
``runs/signoff.csv``. A copy of ``flow/eco.tcl`` and ``flow/final.tcl`` edited
during the run (a false path for the stage's own report, and the final
report read from SPEF) made ``make`` redo the ECO and final stages before the
own checks; the final database and GDS came out byte for byte the same
(SHA-256 4dbc6848... and 4c49b1f1...), so the sign-off figures stand for
both. Excerpts: ``runs/excerpts/r14_signoff.txt``, ``r14_own_checks.txt``,
``r14_eco_branches.txt``; pictures ``runs/img/final.png``,
``runs/img/ir_VDD.png`` and ``runs/img/ir_VSS.png``.

Verdict
-------

``SIGNOFF FAIL``: 25 checks pass; ``ir`` and ``clocks`` fail and stand in
``signoff/pending``; ``gatesim`` failed only on the stale pending row of the
final netlist, which is now removed. Not applicable: ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults``, and ``record`` in a
recording run.

Timing, extracted, worst slack in ns::

  mode   corner  setup      hold
  func   SS      +0.0268    +0.0084
  func   TT      +0.2937    +0.0073
  func   FF      +0.3589    +0.0020
  shift  SS      +0.6470    +0.0084
  shift  TT      +0.7294    +0.0073
  shift  FF      +0.7720    +0.0020

Clock of ``clk`` (sign-off): latency 262 ps at SS, skew 101 ps, port skew
16.7 ps, clock slew 81.3 ps at TT against 60 at 22 register pins (fail).

Layout: 0 router violations; DRC clean (77 of 384 windows drawn at
random, no black-box layout for the fakeram macros); LVS by metal and vias
traced to pins (ASAP7 has no LVS deck); 95,172 placed cells, 12,522 um2 of
cells and 7,584 um2 of macros, 55.3% of the core with tree and repair
buffers; 447,840 um of wire and 898,083 vias.

Function: bench 16 of 16 items (518 cycles per candidate), coverage 99.3%
of lines and 98.6% of branches, mutants 93.3% and 95.0%, gate simulation of
every run on the synthesized and the final netlist (MBIST runs included),
equivalence and the RTL check of the final netlist, crossings (78).

Power at the workload (16.6 us, typical corner): 113.0 mW, of which 76.8 mW
are the 12 macros, 17.6 mW combinational, 13.5 mW sequential, 5.0 mW clock;
1.8 mW leakage. The logic draws 36.2 mW, 1.8 times the plan's 20 mW.

Static IR at that power, fed at the bump points: VDD 1.96% (13.7 mV), pass;
VSS 2.68% (18.7 mV) against 2.4%, fail, at the power pin of the corner macro
``u_corr_bank[2]`` (10.5, 136.5 um), about 60 um from the nearest VSS bump
(``runs/img/ir_VSS.png``: the top-left corner and the channel beside it are
the worst).

Project checks
--------------

* Clock tree, SPEF of the views: SS insertion 342.9 ps, skew 108.0 ps
  (fail, 80); FF 230.7 ps and 77.2 ps (pass). Latest sink in the ACS array's
  gated branch, earliest ``u_fft/u_peak/ratio`` (runs, r13).
* SLVT share 21.85% (20,791 cells): pass.
* Scan shift through 16 chains on the final netlist, 699 shifts: pass.
* Four-state simulation of the final netlist: pass.

Bad inputs
----------

At commit edeb28d, on the same build, each project check was run once on an
input that it must reject (``make four_state_bad slvt_share_bad
clock_tree_bad scan_shift_bad``, the clock case on the final database)::

  four_state fails on an unknown cfg_ack, as it must
  slvt_share fails on a design of SLVT cells, as it must
  clock_tree fails without a tree and above a 100 ps limit, as it must
  scan_shift fails on two swapped SI pins, as it must

The floorplan and flow checks run on their bad inputs in ``make ci``.
