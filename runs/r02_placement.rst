First placement
===============

``make place`` at commit c7edc0c: synthesis, floorplan, grid, global
placement with timing and routability, repair and detailed placement of the
full design with scan flip-flops swapped in.

Floorplan, from ``build/acq/reports/floorplan.txt``::

  die 239.760 x 159.840 um, core 235.440 x 155.520 um
  cells 12132.8 um2 with 10062 scan flops, macros 7584.2 um2
  utilization 53.85%

The outline follows from the measured area at 54%. It is 20% wider and taller
than the plan's 200 x 133 um, because the cells take twice the planned area
(see the trial synthesis record).

Placed timing at SS in ``func`` (placement parasitics, scan flip-flops, clock
gates, 5% derates, 10% on the SRAM views, 33 ps uncertainty, ideal clocks)::

  setup WNS -7.7 ps, TNS -24.5 ps
  hold WNS 27.5 ps
  cells 89395, SLVT 19095 (21.4%)

All six failing endpoints are in the rotator of the soft-symbol unit. The
worst path runs from ``cosine[3]`` to ``rotate_low_i1[20]``: a 16 x 6 partial
product and its sum in one stage, about 30 cells deep. The next groups are the
FFT butterfly at +61.6 ps and the ACS loop at +248.5 ps, so the one-cycle
recursion that the plan feared is not the limit. The placed figure is inside
the 5% margin (-56 ps) set for this stage. Splitting the rotator's product
stage is the RTL fix if the clock-tree stage does not absorb the 8 ps.

Run times: synthesis 290 s, floorplan 19 s, grid 11 s, global placement
1,373 s, repair 48 s, detailed placement 23 s. Global placement dominates,
and with it the continuous-integration run takes about 40 minutes instead of
the 20 it aims at.

Not checked here: scan chains (stitched in a later stage), the clock tree,
routing and hold with a real tree.
