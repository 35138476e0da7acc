name,figure,value
acq,bench_cycles_per_candidate,518
acq,cell_area_um2,12552
acq,core_area_um2,36615.6
acq,die_area_um2,38323.2
acq,excepted_endpoints,312
acq,exceptions,7
acq,hold_slack_ns,0.001902
acq,max_delays_ns,1
acq,period_ns,1.111
acq,power_mw,113.096
acq,setup_slack_ns,0.029927
acq,synth_cells,93145
acq,timed_endpoints,42288
acq,wire_length_um,449509
