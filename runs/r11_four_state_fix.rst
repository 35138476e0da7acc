Four-state simulation after the peak-search fix
===============================================

Commit 269204b. ``scripts/four_state.sh`` on the netlist that ``make synth`` wrote
at that commit, and the top-level bench on the RTL
(``signoff run signoff/acq.toml --only bench``).

Cause, found in a dump of ``u_fft.u_peak`` in the four-state run of r09:
the two high bits of ``square_step`` stayed unknown after the state
``NEIGHBOURS`` had loaded zero into the count. The synthesized next-state
logic of those bits reads their old value even where the RTL loads zero, so
the unknowns of the power-up state survived. At the 64th step ``ratio``
turned unknown, the state machine followed, then ``dop_valid``, the result
port's handshake and ``res_valid``. It is the pessimism of gate-level
unknowns, but the check allows no unknown control output after reset, and a
reset costs nothing here.

Fix: ``square_step`` and the divider's ``step`` are reset with the rest of
the peak search's control (``rtl/acq_peak.sv``).

Results::

  four-state run: 1000 clk cycles after reset, 5 result beats in 2 records, 1 register read, 0 misses, 0 unknown data beats
  FOUR-STATE PASS
  four-state 1_synth: 0 macro accesses with an unknown address or write enable

  PASS  bench        16 of 16 items passed, 46 s
  figures: bench_cycles_per_candidate=518

The row ``four_state`` leaves ``signoff/pending``. The final netlist is
run by ``make signoff``.
