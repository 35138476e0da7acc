Grid-only IR
============

``make ir_grid`` on the grid of commit c7edc0c, before placement. The cells
are replaced by evenly spread sinks that draw 1.25 times the plan's 20 mW of
logic, and each macro draws 1.25 times its figure (3.5 mW for a 256x64 bank,
3 mW for a 128x64 bank) over its outline. The only sources are the 20 um bump
pads, 8 of VDD and 7 of VSS, on the M9 straps under them. M8 and M9 take M7's
0.401 ohm a square, since the kit gives them none.

From ``build/acq/reports/ir_grid.txt``::

  load: 25.0 mW logic on 36994 sinks, 51.3 mW macros, 0.70 V
  sources: the 20 um pad pins on M9 only
  VDD worst drop 7.61 mV (1.09% of the supply) at 57.9860 136.8480
  VSS worst drop 13.45 mV (1.92% of the supply) at 10.5200 136.4640

Both rails are inside 3% at 1.25 times the power. The worst point of each rail
is at the north-west correlation banks, the corner furthest from a pad of that
net (the VSS pads are one fewer).

Straps per net: M5 0.12 um in pairs every 5.4 um, also across the macros; M6
0.288 um every 5.4 um; M7 0.544 um every 10.8 um; M8 2.0 um under the pad rows
and 1.2 um between them; M9 3.6 um under the pad columns and 1.6 um between.
The M8 and M9 pattern repeats every 50 um with the bumps, so the ACS region
keeps the same pitch.

Open: the logic figure is the plan's. The design has 1.8 times the planned
cells, so the logic power may be near twice the figure used here. The
sign-off IR run with the workload's power settles it.
