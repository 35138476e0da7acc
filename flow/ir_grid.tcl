set build $::env(BUILD_DIR)
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# LOAD
# 1.25 times the power that sign-off judges the drop at (r16's workload at the typical corner, 113 mW): 36.3 mW
# of logic spread evenly over the rows, and each macro's figure drawn over its outline through its supply
# stripes: Liberty's power at the workload plus the 3.5 mW (256x64) or 3 mW (128x64) that sign-off adds to each,
# 6.1 and 8.0 mW. The supply is the typical corner's. The limit is sign-off's bar, 2.4%, times 1.25.
set scale 1.25
set logic_mw 36.3
set macro_mw {fakeram_256x64 6.1 fakeregfile_128x64 8.0}
set supply 0.7
set limit_pct 3.0

# RESISTANCE
# Ohms a square and a cut from the platform's RC figures. The kit gives M8 and M9 none, so they take M7's.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# SINKS
# The cells are not placed yet, so they are replaced by tap cells on every second site column of 2.7 um in
# every row, each drawing an equal share of the logic power.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set sink [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set sinks {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spacing [$row getSpacing]
  for {set site 25} {$site < [$row getSiteCount]} {incr site 50} {
    set inst [odb::dbInst_create $block $sink sink_[llength $sinks]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $site * $spacing}] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend sinks $inst
  }
}
global_connect
set sink_watts [expr {$scale * $logic_mw * 1e-3 / [llength $sinks]}]
foreach inst $sinks {
  set_pdnsim_inst_power -inst [$inst getName] -power $sink_watts
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set watts [expr {$scale * [dict get $macro_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + $watts}]
}

# ANALYSIS
# The pad pins written by the grid stage are the only sources.
set results {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $build/reports/ir_grid_$net.csv
  set stream [open $build/reports/ir_grid_$net.csv]
  gets $stream header
  set columns [split $header ,]
  set column [lsearch -regexp $columns {(?i)voltage}]
  set x_column [lsearch -regexp $columns {(?i)x loc}]
  set y_column [lsearch -regexp $columns {(?i)y loc}]
  set worst 0.0
  set place {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields $column] - ($net eq "VDD" ? $supply : 0.0))}]
    if {$drop > $worst} {
      set worst $drop
      set place [list [lindex $fields $x_column] [lindex $fields $y_column]]
    }
  }
  close $stream
  dict set results $net [list $worst $place]
}

# REPORT
set report [open $build/reports/ir_grid.txt w]
puts $report [format "load: %.1f mW logic on %d sinks, %.1f mW macros, %.2f V" \
  [expr {$scale * $logic_mw}] [llength $sinks] [expr {$macro_total * 1e3}] $supply]
puts $report "sources: the 20 um pad pins on M9 only"
set failed 0
dict for {net result} $results {
  lassign $result worst place
  set pct [expr {100.0 * $worst / $supply}]
  puts $report [format "%s worst drop %.2f mV (%.2f%% of the supply) at %s" $net [expr {$worst * 1e3}] $pct $place]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
puts $report "\nstraps (layer, net, width um, count)"
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M6 M7 M8 M9}} continue
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      dict incr straps [format "%s %.3f" $layer $width]
    }
  }
  foreach key [lsort [dict keys $straps]] {
    puts $report "$net $key [dict get $straps $key]"
  }
}
close $report
puts [exec cat $build/reports/ir_grid.txt]
if {$failed} {
  error "static drop above $limit_pct% of the supply"
}
