Scan chains and the flow checks
===============================

``make scan`` and ``make flow_checks`` at commit 9cad382. Global placement ran
again because the SDC changed (the scan ports of chain 15 are now timed
against ``reg_clk``), and the placement then measured, at SS in ``func`` with
placement parasitics and ideal clocks::

  setup WNS 17.8 ps, TNS 0.0 ps
  hold WNS 26.6 ps
  cells 89644, SLVT 20109 (22.4%)

The scan stage stitches 16 chains by location::

  stage scan: 10062 flops on 16 chains of 666/665/665/665/665/665/666/666/667/665/665/665/665/665/665/82,
  16947 um between cell centres, HPWL 15384 um more

Chain 15 holds the 82 ``reg_clk`` flip-flops. Every first stage of a
synchronizer sits right ahead of its second stage, so no chain ends on one.
The shift simulation (``make scan_shift``, Icarus with the kit's cell models)
passed all 16 chains on the r04 database, and failed, as it must, on a copy
with two scan inputs swapped. On the r04 database the stitching cost 9 ps of
setup (extra load on the flip-flop outputs).

The first SDC timed ``scan_in[15]`` and ``scan_out[15]`` against ``clk``,
which failed shift-mode timing by about 4.3 ns and left one unlisted crossing
from the command registers to ``scan_out[15]``. Chain 15's ports are now timed
against ``reg_clk``.

The flow checks found two faults that the stages had let through: 6,990
supply pins of placement buffers (r02) and 62 of the scan stage's buffers on
no net. Both stages now end with ``global_connect``, and the checks pass::

  flow checks of build/acq/3_scan.odb: 12 macros, 0 unmatched constraints, 0 open supply pins
  FLOW CHECKS PASS

They fail, as they must, on a copy with one buffer off its supplies and on an
SDC with a constraint on a port that does not exist.

Not run here: the shift simulation on a netlist with a clock tree, and
shift-mode hold, which waits for the tree.
