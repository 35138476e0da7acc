source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
set margin 2.16                        ;# eight rows between die and core edge
set halo 2.0
set pin_channel 12.0                   ;# between the pin edges of a macro pair
set centre_channel 18.0                ;# survivor pairs, clk entry and register port
set back_gap 2.0                       ;# between macro backs
set acs_size {60.0 40.0}
set bump_pitch 50.0

read_verilog $build/1_synth.v
link_design acq
design_settings
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SCAN FLOPS
# scan_replace fails on this kit, so every DFFHQN or DFFLQN becomes the SDFH or SDFL of its drive and Vt by odb.
# SE goes to scan_en now, so that its load is timed. SI is stitched by placement in the scan stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was fixed at RTL freeze (runs, r12): a 3:2 die whose core held the cells and macros of that
# netlist at 54% starting utilization. Later changes must fit inside it, so the die no longer follows the area.
set width 239.76
set height 159.84
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {$width / 2.0}]
set centre_y [expr {$height / 2.0}]

# MACROS
# Banks are found by master and instance name. Each row is flush with its core edge, and the pins of a
# macro (all on its west edge, M4) face the logic: R0 keeps them west, MY turns them east.
proc bank_of {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set corr [bank_of u_corr_bank fakeram_256x64]
set sym [bank_of u_sym_bank fakeram_256x64]
set surv [bank_of u_surv_bank fakeram_256x64]
set fft [bank_of u_fft_bank fakeregfile_128x64]
foreach {name banks count} [list u_corr_bank $corr 4 u_sym_bank $sym 2 u_surv_bank $surv 4 u_fft_bank $fft 2] {
  if {[dict size $banks] != $count} {
    error "found [dict size $banks] of $count $name macros"
  }
}

proc put {inst x y orient} {
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set ram [[dict get $corr 0] getMaster]
set register_file [[dict get $fft 0] getMaster]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set file_width [expr {[$register_file getWidth] / double($dbu)}]
set file_height [expr {[$register_file getHeight] / double($dbu)}]

# West third: correlation pair, then a symbol bank back to back with it.
set x_corr_west $core_x1
set x_corr_east [expr {$x_corr_west + $ram_width + $pin_channel}]
set x_sym [expr {$x_corr_east + $ram_width + $back_gap}]
# Middle third: survivor pairs on either side of the centre channel, page 0 south and page 1 north.
set x_surv_west [expr {$centre_x - $centre_channel / 2.0 - $ram_width}]
set x_surv_east [expr {$centre_x + $centre_channel / 2.0}]
# East third: each FFT bank midway between two bump columns, so a bump of each net is 25 um away.
set x_fft [expr {round((0.75 * $width) / $bump_pitch) * $bump_pitch - $file_width / 2.0}]

set y_south $core_y1
set y_north [expr {$core_y2 - $ram_height}]
set y_north_file [expr {$core_y2 - $file_height}]
put [dict get $corr 0] $x_corr_west $y_south MY
put [dict get $corr 1] $x_corr_east $y_south R0
put [dict get $corr 2] $x_corr_west $y_north MY
put [dict get $corr 3] $x_corr_east $y_north R0
put [dict get $sym 0] $x_sym $y_south MY
put [dict get $sym 1] $x_sym $y_north MY
put [dict get $surv 0] $x_surv_west $y_south MY
put [dict get $surv 1] $x_surv_east $y_south R0
put [dict get $surv 2] $x_surv_west $y_north MY
put [dict get $surv 3] $x_surv_east $y_north R0
put [dict get $fft 0] $x_fft $y_south R0
put [dict get $fft 1] $x_fft $y_north_file R0

# ACS REGION
# The add-compare-select array is fenced into the die centre, between the survivor banks.
set acs_x1 [expr {$centre_x - [lindex $acs_size 0] / 2.0}]
set acs_y1 [expr {$centre_y - [lindex $acs_size 1] / 2.0}]
set acs_x2 [expr {$centre_x + [lindex $acs_size 0] / 2.0}]
set acs_y2 [expr {$centre_y + [lindex $acs_size 1] / 2.0}]
set region [odb::dbRegion_create $block acs]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($acs_x1 * $dbu)}] [expr {round($acs_y1 * $dbu)}] \
  [expr {round($acs_x2 * $dbu)}] [expr {round($acs_y2 * $dbu)}]
set group [odb::dbGroup_create $region acs]
set members 0
foreach inst [$block getInsts] {
  if {[string match *u_acs_array* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cell of the ACS array found"
}
puts "ACS region: $members cells"

# PINS
source $::env(FLOW_DIR)/pins.tcl

# TAPS
# Every row piece beside a macro gets an end tap, so short rows are covered too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $width $height \
  [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
puts $report [format "cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $swapped $macro_area]
puts $report [format "utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $build/2_floorplan.odb
