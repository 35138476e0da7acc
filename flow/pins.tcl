set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_halo 2.0

set band_y1 0.0
set band_y2 $die_height
set excluded {}
set survivor_north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $pin_halo}]
  set x2 [expr {[$box xMax] / double($dbu) + $pin_halo}]
  set y1 [expr {[$box yMin] / double($dbu) - $pin_halo}]
  set y2 [expr {[$box yMax] / double($dbu) + $pin_halo}]
  if {$y1 < $die_height / 2} {
    set band_y1 [expr {max($band_y1, $y2)}]
    lappend excluded -exclude bottom:$x1-$x2
  } else {
    set band_y2 [expr {min($band_y2, $y1)}]
    lappend excluded -exclude top:$x1-$x2
  }
  if {[string match *u_surv_bank* [$inst getName]] && $y1 > $die_height / 2} {
    lappend survivor_north $x1 $x2
  }
}
set survivor_north [lsort -real $survivor_north]
set gap_x1 [lindex $survivor_north 1]
set gap_x2 [lindex $survivor_north 2]

# Stream pins stay between the macro rows, the register port and clk in the north gap between the
# survivor banks, and scan pins off the macros.
set_io_pin_constraint -pin_names [get_ports {sum_*}] -region left:$band_y1-$band_y2
set_io_pin_constraint -pin_names [get_ports {res_*}] -region right:$band_y1-$band_y2
set_io_pin_constraint -pin_names [get_ports {cfg_* rst_n reg_clk reg_rst_n}] -region top:$gap_x1-$gap_x2
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:*
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] -pin_size {0.024 0.4} \
  -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded
