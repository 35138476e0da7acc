{
 "top": "acq",
 "files": [
  "rtl/acq_sync.sv",
  "rtl/acq_clock_gate.sv",
  "rtl/acq_sram_sp.sv",
  "rtl/acq_sram_tp.sv",
  "rtl/acq_rotation_rom.sv",
  "rtl/acq_soft_symbol.sv",
  "rtl/acq_sum_in.sv",
  "rtl/acq_bmu.sv",
  "rtl/acq_acs_butterfly.sv",
  "rtl/acq_acs_array.sv",
  "rtl/acq_symbol_fetch.sv",
  "rtl/acq_survivor.sv",
  "rtl/acq_reencoder.sv",
  "rtl/acq_traceback.sv",
  "rtl/acq_wipe.sv",
  "rtl/acq_twiddle_rom.sv",
  "rtl/acq_fft_butterfly.sv",
  "rtl/acq_peak.sv",
  "rtl/acq_fft.sv",
  "rtl/acq_result_out.sv",
  "rtl/acq_regs.sv",
  "rtl/acq_cfg_port.sv",
  "rtl/acq_mbist.sv",
  "rtl/acq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "acq_tb",
  "files": [
   "tb/acq_tb_pkg.sv",
   "tb/acq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=phases",
   "+test=lengths",
   "+test=drift",
   "+test=interleave",
   "+test=drops",
   "+test=resets",
   "+test=regs_mbist",
   "+test=galileo",
   "+test=galileo_rate",
   "+test=mbist_fault +fft_bank_fault=1",
   "+test=mbist_fault +fft_bank_fault_zero=0"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/acq_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/acq.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_candidate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
