r20: whole sign-off of the Galileo RTL, two misses
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build
folder: the stages were built at 2bdbf97 and the views, pending list and
``[[rebuilt]]`` entries taken in at 8a9b803 before the sign-off step (no
stage's inputs changed between the two). It carries the new RTL (r17), the
power grid of r18 and the clock tree and timing set-up of r19.

Verdict
-------

::

  FAIL  electrical   11 of 13 items passed, 207 s
        fail slew/func/SS: 1 pins over; worst u_fft/u_butterfly/g_slot[0].partial[0][62]$_DFF_P_/SI 0.3331 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_fft/u_butterfly/g_slot[0].partial[0][62]$_DFF_P_/SI 0.3331 ns (at most 0.32)
  SIGNOFF FAIL acq (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

and among the project's checks::

  FOUR-STATE FAIL: res_data 000003840000xx00 in a valid beat at clk cycle 831 (990.792 ns)

Every other check passed, the two that r16 left open among them:

=====================================  ======================  ======================
figure                                 r16                     r20
=====================================  ======================  ======================
setup, SS func                         +29.9 ps                +23.6 ps
hold, SS / TT / FF                     +5.4 / +5.2 / +1.9 ps   +12.0 / +6.7 / +0.8 ps
clock slew at TT, worst pin            67.7 ps (3 pins over)   54.7 ps (none over)
insertion / skew, SS (own check)       314.8 / 60.7 ps         279.7 / 49.3 ps
insertion / skew, TT (own check)       --                      223.9 / 44.1 ps
insertion / skew, FF (own check)       212.7 / 41.2 ps         194.5 / 42.9 ps
static IR, VDD / VSS                   1.96% / 2.68%           1.65% / 1.79%
power at the workload                  113.1 mW                115.4 mW
synthesized cells                      93,145                  98,836
placed cells, utilization              95,552                  100,492, 57.4%
router violations, DRC, LVS            0, pass, pass           0, pass, pass
SLVT share                             21.80%                  22.48%
views check                            not run                 pass
=====================================  ======================  ======================

Causes
------

Slew. The SI input of one FFT butterfly register is the end of a long scan
hop. The routing stage repaired slew on global-route estimates, which put it
under 320 ps; extraction read 333 ps at SS. The same stage repaired hold to
+10.2 ps, the incremental routing and placement after it left +4.4 ps at FF,
and extraction +0.8 ps (``scan_in[6]`` to a row register of the symbol
fetch).

Four-state. The peak search's neighbour accumulator had a hold term, and the
synthesized logic of bit 25 fed the register's own output back through two
gates, one of them the enable and one the data. A four-state simulation
cannot resolve such a loop, so the bit stayed unknown through the reset and
through every clear, and the Doppler record's offset came out unknown. The
RTL and the r16 netlist, whose synthesis mapped the same logic otherwise,
passed the same run. A probe on every register of the peak search showed the
unknown bit at the first cycle after reset and traced it to those gates.

Fixes
-----

* ``flow/route.tcl`` repairs slew and capacitance with 15% to spare and hold
  with 20 ps (5aab9bf).
* ``rtl/acq_peak.sv`` clears the accumulator in every cycle outside the
  squaring instead of holding it (936ab88). The records and cycles are the
  same in every bench run, and the four-state run of the new synthesized
  netlist passes.

The whole flow runs again from synthesis for r21. What r20 did not check:
the DRC deck ran on 77 of the 384 windows, and the macros' views are typical
only.
