Clock tree fixed in its stage, routed again, whole sign-off
===========================================================

``flow/cts.tcl`` changed as the r13 analysis asked, at commit 55f87f6:

* the trunk and macro clock nets take the suffix ``_net``, so that no net
  shares an instance's name;
* the tree builder's sink clusters are capped at 30 um
  (``-sink_clustering_max_diameter 30``);
* the balance legalizes its delay buffers before it measures the branches
  again, and runs up to four rounds;
* a register that comes more than 30 ps before the target gets delay buffers
  at its clock pin.

The clock tree and routing stages ran with those scripts, 8 threads, in a
scratch folder beside the r14 build, on the same scan database; their
databases were then put in ``build/acq`` under the keys that ``make``
computes for them, and ``make signoff SIGNOFF_FLAGS=--record`` ran the ECO,
final, GDS and view stages, the whole ``signoff run`` and the project's
checks (r16 in ``runs/runs.rst``). An earlier sign-off run on the scratch
folder itself (``signoff run -D build=...``) gave the same figures.

Tree and routing::

  stage cts: 83 leaf buffers, 12 macro clock buffers for 14 pins
  stage cts: balance round 0, target 284.1 ps, 19 delay buffers
  stage cts: balance round 1, target 284.1 ps, 3 delay buffers
  stage cts: balance round 2, target 284.1 ps, 0 delay buffers
  stage cts: 2 delay buffers in front of single registers that came early
  stage cts: SS setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 17.3 ps, TNS 0.0 ps
  stage route: SS setup WNS 3.8 ps, TNS 0.0 ps, hold WNS 15.1 ps, TNS 0.0 ps
  stage route: FF setup WNS 355.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
  detailed route: 22,866, then 1,552, 26 and 0 violations

Run times, from the databases' write times: clock tree 300 s, routing 2,373 s
(detailed routing 31.5 minutes at a peak of 33.9 GB).

Clock branches on the extracted routing, late at SS (ECO stage's report)::

  tap (ungated registers, macros)             2305 pins  267.6 to 314.8 ps
  u_fft/u_gate                                1691       259.0 to 275.9
  u_fft/u_peak/u_gate                          457       255.5 to 264.0
  u_mbist/u_clock_gate                          54       260.4 to 281.7
  u_regs/u_clock_gate                           52       267.8 to 270.3
  u_sum_in/u_soft_symbol/u_clock_gate         3897       265.4 to 291.8
  u_survivor/u_acs_array/u_metric_gate         704       267.8 to 288.0
  u_traceback/u_trace_gate                     832       254.1 to 269.1
  all branches                                           254.1 to 314.8, 60.7 ps apart

Before and after (r14 on the first tree, r16 on this one)::

                                   r14            r16
  clock skew at SS (own check)     108.0 ps       60.7 ps
  insertion at SS (own check)      342.9 ps       314.8 ps
  clock slew at TT (sign-off)      81.3 ps, 22    67.7 ps, 3 pins
  setup / hold at SS               +26.8 / +8.4   +29.9 / +5.4 ps
  hold at FF                       +2.0 ps        +1.9 ps
  placed cells                     95,172         95,552

Results: see ``runs/excerpts/r16_signoff.txt`` and ``r16_own_checks.txt``.

The ECO stage's own timing (extraction read back from SPEF) reads FF hold
-1.6 ps at one endpoint, ``scan_in[6]`` to a scan input in the survivor
block; sign-off reads +1.9 ps at FF. A threshold-voltage swap for such
misses was written into the ECO stage and crashed OpenSTA while reading the
path's points, so it was taken out again.

Sign-off (``make signoff SIGNOFF_FLAGS=--record``): ``SIGNOFF OPEN``, 26
checks pass, ``clocks`` and ``ir`` open under their pending rows, the record
renewed. Slack, worst, in ns::

  mode   corner  setup      hold
  func   SS      +0.0299    +0.0054
  func   TT      +0.3013    +0.0052
  func   FF      +0.3658    +0.0019
  shift  SS      +0.6575    +0.0054
  shift  TT      +0.7369    +0.0052
  shift  FF      +0.7783    +0.0019

Clock slew 67.7 ps at TT against 60 at 3 pins (``u_mbist/fail[1]`` the
worst; its leaf net ``clknet_2_0__leaf_u_mbist/gclk`` still spans 74 x 76 um
to its 10 registers, which the 30 um cluster cap did not split); sign-off's clock latency 254 ps and skew 51 ps at SS, port skew
29.8 ps. Power 113.1 mW (76.8 mW macros, 36.3 mW logic, 1.8 mW leakage).
Static drop VDD 1.96%, VSS 2.68% (18.8 mV) at ``u_corr_bank[2]``. 95,552
placed cells, 12,552 um2 of cells, 55.4% of the core.

Bench ``interleave``: 1,097 cycles per candidate; ``workload``: 518.

Project checks on the final database and netlist: clock tree SS 314.8 ps and
60.7 ps, FF 212.7 ps and 41.2 ps, pass; SLVT 21.80% (20,829 cells), pass;
scan shift through 16 chains, pass; four-state simulation, pass.
