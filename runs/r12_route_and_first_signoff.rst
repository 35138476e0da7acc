First routed design and first whole sign-off run
================================================

``make route`` at commit 269204b (the RTL with the peak-search fix, the flow
files of commit 98bfd5d), from synthesis to detailed routing in
``build/acq``, 8 threads, then ``make signoff`` at commit dd8fd6f on that
database: the final stage, GDS, views, the whole ``signoff run`` and the
project's own checks. Excerpts: ``runs/excerpts/r12_route.txt``,
``r12_clock_tree.txt`` and ``r12_signoff.txt``.

Stages and run times
--------------------

::

  synth 325 s   floorplan 23 s   pdn 15 s   global_place 1411 s   repair 486 s
  place 27 s    scan 83 s        cts 481 s  route 2933 s          final 57 s   gds 11 s

Synthesis gives 93,145 cells (the sign-off's ``synth_cells``). The scan stage
stitched 10,062 flops into 16 chains (15 of 665 to 667 flops, and 82 on
``reg_clk``).

Clock tree and routing
----------------------

After the tree, on placement estimates with the clock wires on M5::

  stage cts: SS setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 18.1 ps, TNS 0.0 ps
  stage cts: FF setup WNS 351.9 ps, TNS 0.0 ps, hold WNS 13.3 ps, TNS 0.0 ps

Global routing ended with no overflow on any layer (M2 41.1%, M3 31.4%, M4
16.3%, M5 11.0%, M6 2.5%, M7 2.2% of their capacity). After its repair::

  stage route: SS setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 12.2 ps, TNS 0.0 ps
  stage route: FF setup WNS 347.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

Detailed routing converged in seven passes, 36 minutes at a peak of 33 GB:
22,178, 2,428, 1,347, 21, 2, 2 and 0 violations. ``check_antennas`` found no
violation (ASAP7 has no antenna rules, so this says little).

First sign-off run
------------------

18 checks passed, among them ``drc`` (77 of 384 windows), ``lvs`` (metal and
vias traced to the pins; ASAP7 has no LVS deck), ``routing``, ``grid``,
``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``macros``,
``placement``, ``bench``, ``coverage`` and ``mutants``. The misses:

* ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
  the final netlist's ``gatesim`` could not run: the netlist written from the
  database had nets and instances of one name (``clk_macro_0`` and 14 more),
  which Verilog does not allow. The tree stage named each trunk and macro
  clock buffer's output net after the buffer. The same names left those 15
  nets without parasitics (``parasitics``), so the trunk's wires were not
  timed.
* ``slack``: setup -8.8 ps at SS (4 endpoints in the FFT butterfly), hold
  -41.1 ps at SS, -36.1 ps at TT and -35.3 ps at FF, on scan shift paths
  (QN to SI) from gated registers to ungated ones, in both modes.
* ``clocks``: clock slew 81.3 ps at TT against 60 at 22 register pins,
  the farthest ones on four long leaf nets (``u_mbist/fail[1]`` the worst).
* ``record``: no row in ``runs/signoff.csv`` yet.

The project's checks on the same database:

* clock tree, SS, on the SPEF of the views: insertion 298.2 ps, skew
  101.2 ps, against 350 and 80: fail. FF: 195.9 ps and 74.1 ps: pass. Both
  lack the trunk's parasitics (see above).
* SLVT share 21.85% (20,791 cells), against 32%: pass.
* scan shift and four-state simulation of the final netlist: could not be
  built, for the same names.

Cause and next step
-------------------

Timed with the names made legal and the parasitics written to SPEF and read
back (as sign-off does), the same routing reads SS setup +26.8 ps, SS hold
+8.4 ps and FF hold +1.9 ps, and the clock branches arrive between 235 and
343 ps: the ACS array's gated branch 50 ps after the others, one register on
an upper tree net 40 ps before them. The tree stage had balanced the branches
on placement estimates. ``flow/eco.tcl`` is the scripted stage that follows
on the routed database: it renames the nets, balances the branches and splits
the long leaf nets on extracted parasitics, repairs hold and routes the
change (r13).
