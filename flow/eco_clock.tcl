set corners SS
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_eco_names.odb
design_settings
set block [ord::get_db_block]

# THRESHOLD VOLTAGE RECOVERY
# An SLVT logic cell draws about 15% more internal power than its LVT twin, and the twins differ only in their
# implant layers, so a swap keeps every pin and wire. On the ECO stage's extraction at SS in the functional
# mode, each SLVT cell off the clock network becomes LVT, from the most slack down, where the setup slack at its
# output stays at least 25 ps after the swap, 5 ps over the 20 ps that release 1.1 keeps at SS. Slower cells
# only add to the hold slack.
set vt_slack 25.0
read_spef_corners $build/eco.spef
read_constraints func [list read_spef_corners $build/eco.spef]
report_corners eco_vt_before
set wns_before [sta::worst_slack -max]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set candidates {}
foreach cell [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
  if {[regexp {^(SDF|ICG|DECAP|FILL|TAP)} $base]} continue
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  if {$output eq ""} continue
  set net [[sta::sta_to_db_pin $output] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set slack [get_property $output slack_max]
  if {$slack eq "" || $slack < $vt_slack} continue
  lappend candidates [list $inst $output $slack [[ord::get_db] findMaster ${base}_ASAP7_75t_L] $master]
}
# A weaker driver also slows the edges it drives. In r32 the first pass left 61 pins of the peak search at up
# to 354 ps of slew against the 320 ps limit at SS, so a swap must also keep every pin of its net under
# vt_slew.
set vt_slew 280.0
proc net_slew_ok {pin limit} {
  foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $load slew_max] > $limit} {
      return 0
    }
  }
  return 1
}
set swapped 0
foreach item [lsort -real -decreasing -index 2 $candidates] {
  lassign $item inst pin slack lvt slvt
  if {[get_property $pin slack_max] < $vt_slack} continue
  $inst swapMaster $lvt
  if {[get_property $pin slack_max] < $vt_slack || ![net_slew_ok $pin $vt_slew]} {
    $inst swapMaster $slvt
    continue
  }
  incr swapped
}
puts "stage eco_clock: $swapped of [llength $candidates] SLVT logic cells to LVT"

# The timer's incremental updates over thousands of swaps left a few arrivals stale (-5.4 ns on r24's database,
# where a fresh session read +25.0 ps), so the parasitics and constraints are read again before the check.
read_constraints func [list read_spef_corners $build/eco.spef]
report_corners eco_vt
# A swap is kept only while its own path keeps the slack, so the worst slack cannot drop below the lower of
# the threshold and its value before.
set wns [sta::worst_slack -max]
if {$wns < min($wns_before, $vt_slack) - 0.05} {
  error "setup WNS $wns ps after the threshold voltage recovery, $wns_before ps before"
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_vt_electrical.txt
# Violations that the routing left are the slew ECO's (eco_slew.tcl). The swaps may add none.
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
puts "stage eco_clock: slew violations $slew_before before the swaps, $slew_after after; capacitance $cap_before, $cap_after"
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  error "the threshold voltage recovery added slew or capacitance violations, see eco_vt_electrical.txt"
}

# CHAIN INPUT BUFFERS
# The hold check from a scan_in port to the first flop of its chain counts from the register nearest the mean
# clock arrival, which moves with the parasitics. In r32 the first flop of chain 3 lost 15.6 ps from the global
# routes to extraction and read +1.0 ps at FF. The port buffers become RVT, the slowest twin, which adds about
# 4 ps there, and the shift at 100 MHz has nanoseconds of setup to spare.
set rvt_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set k 0} {$k < 16} {incr k} {
  [$block findInst scan_input$k] swapMaster $rvt_buffer
}

# CLOCK ECO
# The leaves that the ECO stage listed over 55 ps at TT on the extracted routing get the next stronger driver.
# Only the resized buffers move, the nets of their pins lose their wires and are routed again, and every
# other wire stays as it is.
set resized {}
set in [open $reports/eco_leaves.txt r]
while {[gets $in line] >= 0} {
  lassign $line net_name driver_name worst
  set inst [$block findInst $driver_name]
  if {$driver_name eq "" || $inst eq "NULL" || [clock_kind $inst] ne "buffer"} {
    puts "stage eco_clock: leaf $net_name has no buffer to size"
    continue
  }
  set master [[$inst getMaster] getName]
  set at [lsearch -exact $stronger_masters $master]
  set next $master
  while {$next eq $master && $at >= 0 && $at < [llength $stronger_masters] - 1} {
    incr at
    set next [lindex $stronger_masters $at]
  }
  if {$next eq $master} {
    puts "stage eco_clock: leaf $net_name keeps $master, the strongest of the list"
    continue
  }
  puts "stage eco_clock: leaf $net_name read $worst ps at TT, $driver_name from $master to $next"
  replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$next] 0]
  lappend resized $inst
}
close $in

if {[llength $resized]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.2
  remove_fillers
  global_route -start_incremental

  # PLACEMENT
  # Every other cell is locked while the resized buffers are legalized, and placed again after.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "stage eco_clock: [llength $resized] buffers resized, [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_clock.rpt

  # FILL AND DETAILED ROUTE
  set fill_cells {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "stage eco_clock: [llength $resized] clock leaf drivers resized"
write_db $build/5_eco.odb
