Four-state simulation
=====================

``scripts/four_state.sh`` (Icarus 13, all state unknown at the start, both
resets, one 16-step page, one register read).

First runs, on the RTL and netlist of commit c7edc0c, before any fix:

* The RTL could not be read: Icarus does not take the unpacked array
  parameter of the CORDIC angle table (``acq_soft_symbol.sv``) nor a
  conditional assignment of an enumerated state (``acq_wipe.sv``). Both were
  rewritten at commit 9f2dc72 with no change of function. The RTL run then
  passes::

    four-state run: 1015 clk cycles after reset, 5 result beats in 2 records, 1 register read, 0 misses
    FOUR-STATE PASS

* On the synthesized netlist, with ``rst_n`` released before the port reset
  had reached the core side of the register handshake, ``sum_ready`` was
  unknown from cycle 6. The core side takes its reset from ``reg_rst_n``
  alone (review finding R6), so its power-up state could start an access
  that the host never made. The interface now states the power-up order:
  ``rst_n`` is released no earlier than five ``reg_clk`` cycles after
  ``reg_rst_n`` was asserted. The bench follows that order.

Now, on the synthesized netlist of commit 9f2dc72 (``make four_state`` at
commit d1034de)::

  FOUR-STATE FAIL: sum_ready 1 res_valid x at clk cycle 790 (945.200 ns)
  FOUR-STATE FAIL: 2 result beats, fewer than the 5 of the page's two records at clk cycle 1000
  four-state run: 1000 clk cycles after reset, 2 result beats in 1 records, 1 register read, 211 misses

The decode record leaves, the Doppler record does not. A dump of
``u_result_out`` shows ``dop_offset`` unknown first and ``dop_valid`` unknown
at 942.4 ns, one cycle before ``res_valid``. So the peak search's state
machine turns unknown, fed by datapath flags that have no reset (the pipeline
flags and operands of the last FFT pass and the divider). Whether this is
only the pessimism of gate-level unknowns or a power-up state that silicon
would show is not settled. The sign-off gate simulation, which starts from
random and all-one states, passes (r08).

Fix still to do: reset the last-pass flags of ``acq_fft`` and the peak
search's divider state, then run again. The miss stands in
``signoff/pending`` as ``four_state``.
