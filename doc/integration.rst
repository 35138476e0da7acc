Integration notes
=================

Imstel-ACQ is handed to chip integration as one hard block, ``acq``, with a
GDS, a LEF abstract, a Liberty timing model per corner, the netlist, the
extracted parasitics and the SDC of each mode. The block is not signed off
yet, and the views that exist are listed in the README with the run that made
them.

Outline and pins
----------------

The block is a 3:2 rectangle of 239.76 x 159.84 um (runs, r02). The pins sit
on the edges that face their neighbours.

=========  ==============================================================
edge       pins
=========  ==============================================================
west       ``sum_valid``, ``sum_ready``, ``sum_data``, ``sum_tag``
east       ``res_valid``, ``res_ready``, ``res_data``, ``res_first``,
           ``res_last``
north      ``clk`` (at the centre), ``rst_n``, ``reg_clk``, ``reg_rst_n``,
           ``cfg_*``
south      ``scan_en``, ``scan_in``, ``scan_out``
=========  ==============================================================

Signals route on M1 to M7 inside the block. M8 and M9 carry the block's power
grid only, so the top level must not route signals over the block on those
layers.

Power
-----

VDD and VSS bumps alternate on a 50 um grid at (25 + 50i, 25 + 50j) um from
the block's lower left corner, VDD where i + j is even. Each bump lands on a
20 um pad over the block's own M9 straps of its net, and these pads are the
only feed points. The drop inside the block is held to 3% per rail at 1.25
times the peak workload's power. The package and bump drop come on top of
that, so the top level must share its own budget with it.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and reaches every flip-flop and
macro clock pin within 350 ps with at most 80 ps of skew, to match the trees
of the neighbours. ``reg_clk`` is asynchronous to ``clk``. In scan shift both
clocks run at 10 ns with ``scan_en`` at 1.

Both resets are asynchronous and synchronized inside. At power-up they are
asserted together and ``rst_n`` is released no earlier than five ``reg_clk``
cycles after ``reg_rst_n`` was asserted, with both clocks running (interface,
Resets).

Port timing
-----------

=================  ==================================================
interface          budget given to the block
=================  ==================================================
sum stream         450 ps input delay, 500 ps output delay on ``clk``
result stream      450 ps input delay, 500 ps output delay on ``clk``
register port      5 ns each way on ``reg_clk``
scan               half the shift period each way
=================  ==================================================

Every stream and register output comes from a flip-flop, and every input
enters a flip-flop before any logic that feeds an output, so no path runs
from an input to an output.

Test
----

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 15
holds the ``reg_clk`` flip-flops and the others the ``clk`` flip-flops. The
scan flip-flops of the kit have an inverting output, so a chain inverts the
data at each stage, and the chain file written by the scan stage records the
inversions. Memory self-test is started by a register write (interface,
Memory self-test).
