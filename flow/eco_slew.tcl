set corners {SS FF}
source $::env(FLOW_DIR)/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_eco.odb
design_settings
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SLEW ECO
# The routing stage repairs slew on global routes with 15% to spare, and a long net can still come out over the
# limit once extracted: in r32 the 117 loads of one peak-search net read up to 342 ps against 320 ps at SS. A
# net whose loads read more than split_slew on the ECO stage's extraction keeps its nearer half, and a copy of
# its driver takes the farther half. The copy goes into filler space near those loads, so that no other cell
# moves, and only the net's two parts are routed again.
set split_slew 300.0
read_spef_corners $build/eco.spef
read_constraints func [list read_spef_corners $build/eco.spef]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_before.txt

set split {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $split_slew} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND} && [lsearch -exact $split $net] < 0} {
    lappend split $net
  }
}
puts "stage eco_slew: [llength $split] nets over $split_slew ps at SS"

# SCAN INPUT DELAY
# The hold check from a scan_in port to the first flop of its chain counts from the register nearest the mean
# clock arrival, and extraction moves both that register's clock and the first flop's. In r34 the ECO stage's
# extraction read -5.9 ps at FF from scan_in[11], and -1.9 ps with the RVT port buffer of the clock ECO. A
# slower port buffer breaks the slew limit on the long port nets (up to 563 ps at SS with HB2xp67), so a chain
# whose first hop reads less than scan_hold_margin at FF gets a delay cell just ahead of its first flop, placed
# in filler space beside it like the copies above.
set scan_hold_margin 15.0
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set delayed {}
for {set k 0} {$k < 16} {incr k} {
  set path [lindex [find_timing_paths -from [get_ports scan_in[$k]] -path_delay min -corner FF] 0]
  if {$path eq ""} {
    error "no hold path from scan_in\[$k\] at FF"
  }
  set slack [get_property $path slack]
  if {$slack >= $scan_hold_margin} continue
  set load [sta::sta_to_db_pin [get_property $path endpoint]]
  lappend delayed [list $k $load]
  puts [format "stage eco_slew: scan_in\[%d\] reads %.1f ps of hold at FF at %s" $k $slack \
    [[$load getInst] getName]]
}
puts "stage eco_slew: [llength $delayed] chains under $scan_hold_margin ps of hold at FF"

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# A run of touching filler cells in one row, at least width wide, nearest to (x, y).
proc filler_run {x y width} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    dict lappend rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
  }
  set best ""
  set best_distance 1e18
  dict for {fy cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      set start [lindex $cells $i 0]
      set end $start
      set run {}
      for {set j $i} {$j < [llength $cells] && [lindex $cells $j 0] == $end} {incr j} {
        set end [expr {$end + [lindex $cells $j 1]}]
        lappend run [lindex $cells $j 2]
        if {$end - $start >= $width} break
      }
      if {$end - $start < $width} continue
      set distance [expr {abs($start - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $start $fy $run]
      }
    }
  }
  return $best
}

# A new cell in filler space near (x, y), driven from net, that takes over the loads.
proc insert_cell {net master name x y loads} {
  set place [filler_run $x $y [$master getWidth]]
  if {$place eq ""} {
    error "no filler space for $name"
  }
  lassign $place px py run
  set orient [[lindex $run 0] getOrient]
  foreach filler $run {
    odb::dbInst_destroy $filler
  }
  set cell [odb::dbInst_create $::block $master $name]
  $cell setOrient $orient
  $cell setLocation $px $py
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set load_net [odb::dbNet_create $::block ${name}_net]
  [$cell findITerm Y] connect $load_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  return [list $px $py]
}

if {[llength $split] || [llength $delayed]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.2
  global_route -start_incremental

  set count 0
  foreach net $split {
    set driver [$net getFirstOutput]
    lassign [centre $driver] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre $iterm] x y
      lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    set loads [lsort -integer -index 1 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach load $far {
      incr x [lindex $load 2]
      incr y [lindex $load 3]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]

    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    }
    set far_pins {}
    foreach load $far {
      lappend far_pins [lindex $load 0]
    }
    lassign [insert_cell $net $master eco_slew_$count $x $y $far_pins] px py
    puts [format "stage eco_slew: %s split, %d of %d loads to eco_slew_%d (%s) at %.2f %.2f um" [$net getName] \
      [llength $far] [llength $loads] $count [$master getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    incr count
  }

  foreach item $delayed {
    lassign $item k load
    lassign [centre $load] x y
    lassign [insert_cell [$load getNet] $delay_master eco_scan_delay_$k $x $y [list $load]] px py
    puts [format "stage eco_slew: eco_scan_delay_%d (%s) ahead of %s at %.2f %.2f um" $k [$delay_master getName] \
      [[$load getInst] getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  }
  global_connect
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew.rpt
  detailed_route -output_drc $reports/eco_slew_drc.rpt -droute_end_iter 64 -verbose 1
}

write_db $build/5_eco_slew.odb
