Bench, coverage, mutants and gate simulation
============================================

``signoff run signoff/acq.toml --only ...`` on the sources, each with its
own ``--out``.

Mutants, before the better tests (RTL of commit 2e4a33b with the bench of
that commit)::

  PASS  coverage     3 of 3 items passed, 37 s
  PASS  mutants      2 of 2 items passed, 218 s
    note: survivor 3 (all): rtl/acq_result_out.sv:84: u_result_out.record_len[1] stuck at 1 ...
    note: survivor 11 (all): rtl/acq_mbist.sv:73: u_mbist.operation stuck at 1 in '!operation' ...
    note: survivor 25 (all): rtl/acq_survivor.sv:75: u_survivor.rst_q stuck at 0 in '!rst_q' ...
    note: survivor 96 (control): rtl/acq_soft_symbol.sv:426: 'lane == 3'd7' stuck at 1 ...
    note: survivor 102 (control): rtl/acq_wipe.sv:137: u_wipe.start inverted ...
    note: survivor 108 (control): rtl/acq_cfg_port.sv:139: u_cfg_port.acknowledge inverted ...

Coverage was 99.2% of lines and 98.6% of branches. The bars passed, but each
survivor needs a better test. The bench at commit 049c3ce adds three:

* the workload run fails above 520 cycles per candidate, which catches the
  symbol word written on every beat (706 cycles under that mutant);
* a twelfth run with a stuck-at-0 bit in an FFT bank, which only the read-1
  elements of March C- find, so the lost reads of elements 1 to 4 show;
* a register read raised during a core reset, which must wait and then
  return the reset value.

After::

  PASS  mutants      2 of 2 items passed, 184 s
    note: survivor 3 (all): rtl/acq_result_out.sv:84: ...
    note: survivor 26 (all): rtl/acq_survivor.sv:75: ...
    note: survivor 102 (control): rtl/acq_wipe.sv:137: ...

============  ==========  ============
mutants       before      after
============  ==========  ============
all modules   27 of 30    28 of 30
control       17 of 20    19 of 20
============  ==========  ============

The three left change nothing that the ports can see: the trace-back clears
the record before every page, so the mask of the last decode beat never has
a 1 to remove; a page cannot reach the decode while its reset is high; and
the wipe's page length cannot change while the wipe runs.

Gate simulation of the synthesized netlist of commit 9f2dc72 (12 runs, three
random starts and all ones)::

  PASS  size         2 of 2 items passed, 46 s
  ERROR gatesim      12 of 13 items passed, 174 s
    error final/build: files.odb: there is no file build/acq/6_final.odb

Every run passes on the synthesized netlist. The final netlist does not exist
yet (r07), so that item fails and stays open.

The bench on the last commit (d1034de, in a fresh clone)::

  PASS  bench        16 of 16 items passed, 31 s
  figures: bench_cycles_per_candidate=518
