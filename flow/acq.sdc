# Sign-off sets SIGNOFF_MODE and holds scan_en in each mode. The flow's own stages leave scan_en free unless
# ACQ_MODE names a mode, so that its tree is buffered and shift paths get hold repair.
set mode func
set hold_scan_enable 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ACQ_MODE)]} {
  set mode $::env(ACQ_MODE)
} else {
  set hold_scan_enable 0
}
if {$mode ni {func shift}} {
  error "acq.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
set reg_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en selects the mode: 0 keeps the scan multiplexers and the clock gates' test pins functional.
if {$hold_scan_enable} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival reg_clk]

# SUM AND RESULT STREAMS
set stream_in [get_ports {sum_valid sum_data[*] sum_tag[*] res_ready}]
set stream_out [get_ports {sum_ready res_valid res_data[*] res_first res_last}]
set stream_in_delay [expr {$mode eq "func" ? 450.0 : 0.5 * $core_period}]
set stream_out_delay [expr {$mode eq "func" ? 500.0 : 0.5 * $core_period}]
set_input_delay {*}$core_clock -max $stream_in_delay $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max $stream_out_delay $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out

# REGISTER PORT
set register_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set register_delay [expr {$mode eq "func" ? 5000.0 : 0.5 * $reg_period}]
set_input_delay {*}$reg_clock -max $register_delay $register_in
set_input_delay {*}$reg_clock -min 0 $register_in
set_output_delay {*}$reg_clock -max $register_delay $register_out
set_output_delay {*}$reg_clock -min 0 $register_out

# SCAN
# Chain 15 holds the reg_clk flops, so its pins are timed against reg_clk.
set core_scan_in scan_en
set core_scan_out {}
for {set k 0} {$k < 15} {incr k} {
  lappend core_scan_in scan_in\[$k\]
  lappend core_scan_out scan_out\[$k\]
}
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_clock -max [expr {0.5 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock -max [expr {0.5 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# clk and reg_clk are asynchronous. Every crossing is flop to a two-flop synchronizer or to a register held
# stable by the handshake, so it is bounded below one core period instead of timed, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asynchronous inputs that enter two-flop synchronizers in their own domains.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$reg_clock 0 [get_ports reg_rst_n]
set async_resets [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
