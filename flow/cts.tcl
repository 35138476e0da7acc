source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set build $::env(BUILD_DIR)
read_db $build/3_scan.odb
design_settings
read_sdc $::env(FLOW_DIR)/acq.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ACS REGION
# Tree, delay and repair buffers join no group, and the legalizer keeps them out of the region whatever its
# type. The clock buffers of the ACS array join its group before each legalization (legalize_clock).
[$block findRegion acs] setRegionType INCLUSIVE

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed from M4 up, so it is estimated on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the flops. Their clock
# pins leave the net now and join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# CLOCK GATES
# Each gate becomes a strong SLVT one and moves to the centre of its registers, where its subtree starts.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  lappend gates $inst
}

# TRUNK
# clk enters at the north edge and runs through the channel between the north survivor banks to the die
# centre: one buffer at the pin, then at the centre a tap for the ungated registers and a driver of the gates.
set clock_port [$block findBTerm clk]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  # Verilog has one name space for nets and instances, so the net does not take the buffer's name.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}
set sinks [$clock_net getITerms]
set entry [trunk_buffer clk_trunk_entry BUFx16f_ASAP7_75t_SL $port_x [expr {[$core yMax] - 2 * 270}] $clock_net]
set entry_net [[$entry findITerm Y] getNet]
set tap [trunk_buffer clk_trunk_tap BUFx16f_ASAP7_75t_SL [expr {$port_x - 2000}] $centre_y $entry_net]
set tap_net [[$tap findITerm Y] getNet]
set gate_driver [trunk_buffer clk_trunk_gates BUFx24_ASAP7_75t_SL [expr {$port_x + 2000}] $centre_y $entry_net]
set gate_net [[$gate_driver findITerm Y] getNet]
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[lsearch -exact $gates $inst] >= 0} {
    $iterm connect $gate_net
  } else {
    $iterm connect $tap_net
  }
}
global_connect

# TREES
# Below the trunk the tree builder builds the tap's tree, each gated branch and reg_clk. The gate driver's net
# stays as it is.
set clock_nets [list [$tap_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach gate $gates {
  lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own on the net that drives the nearest leaf buffer of the ungated tree, so
# its clock arrives with the flops of that leaf.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|CKINV|INV)} [$master getName]]
}
set leaves {}
set pending [list $tap_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend leaves [$driver getInst]
  }
}
set macro_buffers 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[info exists macro_buffer($inst)]} {
    $iterm connect $macro_buffer($inst)
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clk_macro_$macro_buffers]
  set box [$inst getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - 2 * $dbu : $pin_x + $dbu}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 270)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clk_macro_${macro_buffers}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_buffer($inst) $net
  incr macro_buffers
}
global_connect
puts "stage cts: [llength $leaves] leaf buffers, $macro_buffers macro clock buffers for [llength $macro_clock_pins] pins"

# LEAVES
# With -clk_nets the tree builder buffers a net behind a clock gate only if it is listed (all gates' nets are,
# above), and it clusters sinks only on large nets: the self-test's gated net (54 registers) got a plain
# H-tree whose leaf clknet_2_0__leaf_u_mbist/gclk spread 74 x 76 um to its 10 failure flags beside the macros,
# past the 30 um cluster cap, and read 67.7 ps of clock slew at TT against sign-off's 60 (r16). Every net of
# the clock network, found from the clock ports through buffers and gates, is checked here:
# - a net that drives registers or macros directly over more than split_span on a side is split: its sinks
#   are cut at the widest gap along the longer side until each group lies within the cluster cap. Where a
#   buffer drives the leaf, each further group gets a copy of that buffer, at the group's centre and on the
#   buffer's own input net, so the sinks keep their level and their branch its balance (a first try that
#   put a new level under a long traceback leaf moved that branch's middle and cost 12 ps of skew at SS).
#   Where a gate or a port drives the sinks straight away (a net without a tree), each group gets a leaf
#   buffer at its centre. The tree builder's own clusters reach up to 41 um on a side with 30 sinks and
#   stay under 45 ps, so split_span is half as much again as the cap;
# - a leaf whose worst clock pin still sees more than leaf_slew_target at TT gets a stronger driver.
# The target leaves room below sign-off's 60 ps for the step from estimated to extracted wires (r16's
# survivor leaves read 53 ps estimated and 55 ps extracted).
set cluster_cap 30.0
set split_span 45.0
set leaf_slew_target 45.0
set leaf_master BUFx8_ASAP7_75t_SL
proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# Points are {iterm x y} in microns; groups within cap microns on both sides.
proc split_points {points cap} {
  lassign [span $points] width height
  if {[llength $points] < 2 || max($width, $height) <= $cap} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $cap] \
                 [split_points [lrange $sorted $cut end] $cap]]
}
set split_buffers 0
set split_nets 0
dict for {net sinks} [clock_leaves] {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign [span $points] width height
  if {max($width, $height) <= $split_span} continue
  set groups [split_points $points $cluster_cap]
  if {[llength $groups] < 2} continue
  puts [format "stage cts: leaf %s spans %.1f x %.1f um to %d sinks, split in %d" [$net getName] $width $height \
    [llength $sinks] [llength $groups]]
  incr split_nets
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [clock_kind [$driver getInst]] eq "buffer"} {
    # The driver keeps the first group and moves to its centre; each other group gets a copy.
    set leaf [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    set first 1
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set x [expr {round($x / [llength $group] * $dbu)}]
      set y [expr {round($y / [llength $group] * $dbu)}]
      if {$first} {
        $leaf setLocation $x $y
        set first 0
        continue
      }
      set copy [odb::dbInst_create $block [$leaf getMaster] clk_split_$split_buffers]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $parent
      set copy_net [odb::dbNet_create $block clk_split_${split_buffers}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr split_buffers
    }
    continue
  }
  foreach group $groups {
    set pins {}
    set x 0.0
    set y 0.0
    foreach point $group {
      set iterm [lindex $point 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $leaf_master -net [get_nets -quiet [$net getName]] -load_pins $pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name clk_split_$split_buffers
    incr split_buffers
  }
}
puts "stage cts: $split_nets clock nets split (over $split_span um), $split_buffers leaf buffers added"
global_connect
legalize_clock cts
# Slews at the clock pins are the tree's only once the clocks propagate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stronger_leaves cts $leaf_slew_target 3 {
  legalize_clock cts
  estimate_parasitics -placement
}

# PROPAGATED CLOCKS
# The balance below reads propagated arrivals. The SDC is read again with the tree built only after it, once
# the tree is final, so that the port budgets count from the register nearest the final mean arrival.
set_propagated_clock [all_clocks]
legalize_clock cts
estimate_parasitics -placement

# BALANCE
# The gated branches and the ungated one are built apart and unbalanced. A branch whose arrivals at the slow
# corner lie early gets delay buffers in front of its gate, or in front of the tap, until the middle of its
# arrivals is within 8 ps of the latest branch's at the start.
proc mark_branch {net branch} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set ::branch_of([$net getName]) $branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
proc branch_middles {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![info exists ::branch_of([$net getName])]} continue
    dict lappend arrivals $::branch_of([$net getName]) [get_property $pin arrival_max_rise]
  }
  return [dict map {branch late} $arrivals {
    expr {([tcl::mathfunc::min {*}$late] + [tcl::mathfunc::max {*}$late]) / 2.0}
  }]
}
mark_branch $tap_net [$tap getName]
foreach gate $gates {
  mark_branch [[$gate findITerm GCLK] getNet] [$gate getName]
}
set delay_buffers 0
set step 15.0
set target ""
for {set round 0} {$round < 4} {incr round} {
  set middles [branch_middles]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  }
  set added 0
  dict for {name middle} $middles {
    set deficit [expr {$target - $middle}]
    if {$deficit < 8.0} continue
    set inst [$block findInst $name]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    for {set i [expr {max(1, int($deficit / $step))}]} {$i > 0} {incr i -1} {
      set iterm [$inst findITerm $pin]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins [$inst getName]/$pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_delay_$delay_buffers
      incr delay_buffers
      incr added
    }
  }
  puts [format "stage cts: balance round %d, target %.1f ps, %d delay buffers" $round $target $added]
  dict for {name middle} $middles {
    puts [format "  %-45s %6.1f ps" $name $middle]
  }
  if {!$added} break
  # The delay buffers are legalized before the branches are measured again: placed at their gate, they read
  # early, and once legalized in a full region some of them drive a long wire.
  legalize_clock cts
  estimate_parasitics -placement
}
# A register that the tree builder hung on an upper tree net comes early, and so do the registers of a split
# leaf, whose buffer copy sits beside them (20 to 22 ps early at SS on r16's placement, which set the skew at
# 84 ps on global routes). Each register at least 30 ps before the target gets BUFx2 delay buffers at its clock
# pin, one for each 15 ps. From 15 ps early, as before r28, they were 1,786 buffers that clocked every cycle
# for about 2.7 mW at the workload, to buy 16 ps of skew that the 80 ps limit does not need (r25, r28).
set single_threshold 30.0
set single 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$target - $arrival < $single_threshold} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {![info exists ::branch_of([[$db_pin getNet] getName])]} continue
  lassign [[$db_pin getInst] getLocation] x y
  for {set i [expr {int(($target - $arrival) / $step)}]} {$i > 0} {incr i -1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_delay_$delay_buffers
    incr delay_buffers
    incr single
  }
}
puts "stage cts: $single delay buffers in front of single registers that came early"
legalize_clock cts

# CONSTRAINTS AFTER THE TREE
# As sign-off reads them: parasitics, the SDC with the tree built (propagated clocks, port budgets from the
# register nearest the mean arrival at each corner), parasitics again. The flow leaves scan_en free, so
# that one repair covers the hold paths of the functional and the shift mode together. Its setup at the
# core period belongs to neither mode (held at 0 in func, a 10 ns period in shift), so setup repair leaves
# it out.
estimate_parasitics -placement
read_constraints free {estimate_parasitics -placement}
set_false_path -setup -from [get_ports scan_en]
report_corners cts_tree
hold_by_mode cts_tree

# REGISTER THRESHOLD VOLTAGE
# Synthesis maps every scan flop to LVT. The RVT twin draws about 4% less clock power (all registers 13.74
# against 14.33 mW at the workload) and its clock-to-QN is 27.5 ps longer at SS and 9.1 ps longer at FF, which
# every hold check out of it gains (r28, on r24's final database). A flop becomes RVT where the setup slack at
# SS leaves room for that step and the repair's 5 ps margin, out of the flop and into it, on the slacks read
# before any flop changes.
set rvt_output_slack 40.0
set rvt_input_slack 15.0
set to_rvt {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFHx[0-9])_ASAP7_75t_L$} $master -> base]} continue
  set output_slack 1e9
  set input_slack 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    switch [get_property $pin lib_pin_name] {
      QN {
        set output_slack [expr {min($output_slack, $slack)}]
      }
      D - SI {
        set input_slack [expr {min($input_slack, $slack)}]
      }
    }
  }
  if {$output_slack >= $rvt_output_slack && $input_slack >= $rvt_input_slack} {
    lappend to_rvt $inst ${base}_ASAP7_75t_R
  }
}
foreach {inst master} $to_rvt {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "stage cts: [expr {[llength $to_rvt] / 2}] scan flops to RVT"
report_corners cts_rvt

# TIMING REPAIR
# Setup and hold at SS, TT and FF together, both modes (scan_en free).
# HOLD MARGIN: 15 ps at every corner. On r16 the flow's hold read +17.3 ps (SS) and +7.1 ps (FF) here on
# placement estimates, +15.1 and +10.0 at global route, and sign-off read +5.4 and +1.9 on the extracted
# routing: the steps from placement estimates to extracted wires took up to 10 ps. The routing stage repairs
# again at global route with its own 10 ps, and sign-off asks for 0; 15 ps here leaves about 5 ps at sign-off
# after a step as large as r16's. The extra buffers cost setup only on short paths (setup keeps its 5 ps
# margin and is repaired again after them).
set hold_margin 15
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
hold_repair $hold_margin
# Hold buffers land on some paths that were just met, so setup is repaired once more, keeping them.
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
legalize_clock cts
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts
hold_by_mode cts

write_db $build/4_cts.odb
