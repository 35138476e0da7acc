name,figure,value
acq,bench_backpressure_cycles_per_candidate,518
acq,bench_cycles_per_candidate,518
acq,bench_fnav_cycles_per_candidate,516
acq,bench_fnav_decode_latency,531
acq,bench_fnav_doppler_latency,1268
acq,bench_fnav_l5_cycles_per_candidate,518
acq,bench_fnav_traceback_stage,377
acq,bench_inav_decode_latency,283
acq,bench_inav_doppler_latency,1020
acq,bench_inav_traceback_stage,245
acq,cell_area_um2,13036
acq,core_area_um2,36615.6
acq,die_area_um2,38323.2
acq,excepted_endpoints,320
acq,exceptions,7
acq,hold_slack_ns,0.010036
acq,max_delays_ns,1
acq,period_ns,1.111
acq,power_mw,112.516
acq,setup_slack_ns,0.025009
acq,synth_cells,98884
acq,timed_endpoints,45808
acq,wire_length_um,465250
