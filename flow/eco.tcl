source $::env(FLOW_DIR)/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_route.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/acq.sdc
# As in the routing stage: scan_en is free, so shift paths are repaired for hold, and its setup belongs to
# neither mode.
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ECO ON THE ROUTED DATABASE
# The clock tree stage balanced its branches on placement estimates with the clock wires on M5. On the routed
# and extracted design the branches came apart: the ACS array's gated branch about 50 ps after the others,
# and one register on an upper tree net 40 ps before them, which broke the skew limit. This stage times the
# extracted routing as sign-off does (the parasitics written to SPEF and read back for each corner), makes the
# delay buffers in front of a late branch faster, puts delay in front of a branch or a single register that
# comes early, splits the longest leaf nets, and routes the change globally.

# NAMES
# Verilog has one name space for a module's nets and instances, and the tree stage named each trunk and macro
# clock buffer's output net after the buffer, so a netlist written from the database could not be read and
# sign-off found no parasitics on those nets. Such nets take the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "stage eco: $renamed nets renamed that shared an instance's name"

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|CKINV|INV)} [$master getName]]
}

# Every net below a branch's root, through buffers, belongs to the branch. The roots are the tap and the
# output of each clock gate.
proc mark_branches {} {
  array unset ::branch_of
  set block [ord::get_db_block]
  set roots [list [[[$block findInst clk_trunk_tap] findITerm Y] getNet] clk_trunk_tap]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet] [$inst getName]
    }
  }
  foreach {net branch} $roots {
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
}

# Late arrivals at the slow corner at every register clock pin of each branch: a dict of branch to a list of
# {pin arrival}.
proc branch_arrivals {} {
  mark_branches
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![info exists ::branch_of([$net getName])]} continue
    dict lappend arrivals $::branch_of([$net getName]) [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc report_branches {stage} {
  set middles {}
  set all {}
  dict for {branch pins} [branch_arrivals] {
    set late [lmap entry $pins {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    dict set middles $branch [expr {($low + $high) / 2.0}]
    lappend all {*}$late
    puts [format "stage %s: branch %-42s %5d pins, %6.1f to %6.1f ps, middle %6.1f" $stage $branch \
      [llength $late] $low $high [expr {($low + $high) / 2.0}]]
  }
  puts [format "stage %s: all branches %6.1f to %6.1f ps, %.1f ps apart" $stage \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  return $middles
}

# Extraction, written to SPEF and read back for each corner, as sign-off times the design.
proc extract {stage} {
  global build
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/eco.spef
  }
  report_corners $stage
}

# Cells placed before the change stay where they are while new and resized ones are legalized. The cells
# that were there at the start are noted once; a resized one is taken off the list.
proc note_placed_cells {} {
  array unset ::placed_before
  foreach inst [[ord::get_db_block] getInsts] {
    set ::placed_before($inst) 1
  }
}
proc place_new_cells {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists ::placed_before($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  note_placed_cells
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

extract eco_start
set middles [report_branches eco_start]
set target [median [dict values $middles]]
puts [format "stage eco: target %.1f ps, the median of the branches' middles" $target]

# DELAY BUFFERS IN FRONT OF EACH ROOT
# The buffers that the tree stage put between the trunk and a root, nearest the root first.
proc delay_chain {root} {
  set pin [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
  set net [[$root findITerm $pin] getNet]
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clk_delay_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc buffer_delay {buffer} {
  return [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] -
                [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
}

# A late branch has the delay buffers in front of its root made faster, nearest the root first, while its
# middle lies more than 8 ps after the target: each BUFx2 becomes a BUFx12f, which drives the branch's long
# wire to the gate in about half the time. (Taking the buffers out and destroying their nets in this session
# crashed the router.) An early branch, or a register that comes more than 30 ps before the target, gets BUFx2
# delay buffers in front of its root or its clock pin, about 16 ps each, until it is within one buffer of the
# target.
set step 16.0
set removals {}
set insertions {}
set delayed_branches {}
dict for {branch middle} $middles {
  set root [$block findInst $branch]
  set excess [expr {$middle - $target}]
  if {$excess > 8.0} {
    foreach buffer [delay_chain $root] {
      if {$excess <= 8.0} break
      set delay [buffer_delay $buffer]
      # A faster buffer is expected to save about half of the present delay.
      set excess [expr {$excess - $delay / 2.0}]
      lappend removals [list $buffer $delay $branch]
    }
  } elseif {$excess < -8.0} {
    set pin [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
    lappend insertions [list $branch/$pin [expr {int(-$excess / $step)}]]
    lappend delayed_branches $branch
  }
}
dict for {branch pins} [branch_arrivals] {
  if {[lsearch -exact $delayed_branches $branch] >= 0} continue
  foreach entry $pins {
    lassign $entry pin arrival
    if {$arrival < $target - 30.0} {
      lappend insertions [list $pin [expr {int(($target - $arrival) / $step)}]]
    }
  }
}

remove_fillers
note_placed_cells
global_route -start_incremental
set fast_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach entry $removals {
  lassign $entry buffer delay branch
  puts [format "stage eco: %s (%.1f ps) in front of %s made a BUFx12f" [$buffer getName] $delay $branch]
  $buffer swapMaster $fast_buffer
  unset ::placed_before($buffer)
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      destroy_wire [$iterm getNet]
    }
  }
}
set added 0
foreach entry $insertions {
  lassign $entry pin count
  set db_pin [sta::sta_to_db_pin [get_pins $pin]]
  lassign [[$db_pin getInst] getLocation] x y
  puts "stage eco: $count delay buffers in front of $pin"
  for {set i 0} {$i < $count} {incr i} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    destroy_wire $net
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_eco_delay_$added
    incr added
  }
}
puts [format "stage eco: %d delay buffers made faster, %d put in" [llength $removals] $added]

# CLOCK SLEW
# Some leaf nets of the tree span up to 75 um, and their far registers see a clock slew of up to 85 ps at the
# slow corner, over sign-off's limit. Each leaf net with a register pin over 62 ps gets a BUFx8 at the middle
# of the half of its registers that lie farthest from its driver, which then drives that half.
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 62.0} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $slow_nets $net] < 0} {
      lappend slow_nets $net
    }
  }
}
foreach net $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    } else {
      lappend loads $iterm
    }
  }
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set by_distance [lsort -integer -decreasing -index 1 $by_distance]
  set far [lrange $by_distance 0 [expr {([llength $by_distance] + 1) / 2 - 1}]]
  set x 0
  set y 0
  set far_iterms {}
  foreach entry $far {
    lassign $entry iterm distance sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    lappend far_iterms $iterm
  }
  # The pins are taken from the net's own pins, since names with brackets do not pass through get_pins.
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[lsearch -exact $far_iterms [sta::sta_to_db_pin $pin]] >= 0} {
      lappend pins $pin
    }
  }
  set x [expr {$x / double([llength $far]) / $dbu}]
  set y [expr {$y / double([llength $far]) / $dbu}]
  puts [format "stage eco: %s split, %d of its %d registers behind a BUFx8 at (%.1f, %.1f)" [$net getName] \
    [llength $pins] [llength $loads] $x $y]
  destroy_wire $net
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name clk_eco_split_$added
  incr added
}
# ROUTING OF THE CHANGE
# The new and resized cells are legalized and the changed nets get global routes here. Detailed routing runs
# in a session of its own (flow/eco_route.tcl): in this session, after the edits, the router crashed twice
# while reading the guides.
place_new_cells
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
write_db $build/5_eco_grt.odb
