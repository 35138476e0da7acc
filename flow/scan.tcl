source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
design_settings
read_sdc $::env(FLOW_DIR)/acq.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clk_chains 15                      ;# chains 0 to 14, chain 15 takes reg_clk
set band_height 3.24                   ;# twelve rows a serpentine band
set window 24                          ;# positions a 2-opt move may span

# SCAN FLOPS BY CLOCK
# Clock and edge come from the timing graph, which follows each clock through buffers and clock gates.
proc scan_flops {args} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells {*}$args] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set clock_of {}
set falling {}
foreach clock {clk reg_clk} {
  foreach inst [scan_flops -clock $clock] {
    if {[dict exists $clock_of $inst]} {
      error "[$inst getName] is clocked by both clk and reg_clk"
    }
    dict set clock_of $inst $clock
  }
  foreach inst [scan_flops -fall_clock $clock] {
    dict set falling $inst 1
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_total
  if {![dict exists $clock_of $inst]} {
    error "[$inst getName] has no clock"
  }
}

# SYNCHRONIZER FIRST STAGES
# A first stage goes directly ahead of its second stage, so that its output feeds that flop alone and no
# chain ends on it.
set second_of {}
dict for {inst clock} $clock_of {
  set name [$inst getName]
  if {![string match *sync*/meta* $name]} continue
  set second [$block findInst [regsub {/meta} $name /q]]
  if {$second eq "NULL"} {
    error "no second stage for $name"
  }
  dict set second_of $inst $second
}
set first_of {}
dict for {first second} $second_of {
  dict set first_of $second $first
}

# CLOCK BRANCHES
# The tree builder gives every clock gate a subtree of its own below the trunk, and the ungated registers share
# the tap's. A hold check between two branches gets no common-path credit for the tree below the trunk, so such
# hops read about 20 ps less hold at FF than hops within one branch and carried a quarter of the hop hold
# buffers (r25). Each chain therefore takes the registers of one branch after another and crosses only where it
# moves on.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      error "[$inst getName] is clocked through [$cell getName] ($master)"
    }
    set net [[$cell findITerm A] getNet]
  }
}
set branch_of {}
dict for {inst clock} $clock_of {
  dict set branch_of $inst [clock_branch $inst]
}

# CHAIN ORDER
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A point is {x y branch}. A change of branch costs more than any wire, so the 2-opt below never adds one.
proc hop_cost {a b} {
  set cost [distance $a $b]
  if {[lindex $a 2] ne [lindex $b 2]} {
    set cost [expr {$cost + 1000000000}]
  }
  return $cost
}

proc pin_centre {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
}

# Serpentine over bands of the given height, northwards or southwards.
proc serpentine {points direction} {
  set band [expr {round($::band_height * $::dbu)}]
  set keyed {}
  foreach point $points {
    set row [expr {[lindex $point 2] / $band}]
    set step [expr {$direction eq "north" ? $row : -$row}]
    set x [expr {$step % 2 ? -[lindex $point 1] : [lindex $point 1]}]
    lappend keyed [list $step $x [lindex $point 0]]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Each branch's part of the chain runs north through the west half of its flops and back south through the
# east half, so the chain's ends lie near the scan pins on the south edge. A windowed 2-opt then shortens it
# between its fixed ends.
proc chain_order {flops start end} {
  set parts {}
  foreach inst $flops {
    dict lappend parts [dict get $::branch_of $inst] $inst
  }
  set order {}
  dict for {branch members} $parts {
    set points {}
    foreach inst $members {
      lappend points [list $inst {*}[lrange [centre $inst] 0 1]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    lappend order {*}[serpentine [lrange $points 0 [expr {$half - 1}]] north] \
                     {*}[serpentine [lrange $points $half end] south]
  }

  set path [list $start]
  foreach inst $order {
    lappend path [list {*}[centre $inst] [dict get $::branch_of $inst]]
  }
  lappend path $end
  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set ab [hop_cost $a $b]
      for {set j [expr {$i + 2}]} {$j < min($last, $i + $::window)} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[hop_cost $a $c] + [hop_cost $b $d] < $ab + [hop_cost $c $d]} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          set order [lreplace $order $i [expr {$j - 1}] {*}[lreverse [lrange $order $i [expr {$j - 1}]]]]
          set b [lindex $path [expr {$i + 1}]]
          set ab [hop_cost $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

# Flops of clk go into chains of equal count, branch after branch from west to east and each branch from west
# to east, so a chain holds one branch or the end of one and the start of the next. A first stage joins the
# chain of its second.
set clk_flops {}
set branch_x {}
dict for {inst clock} $clock_of {
  if {$clock ne "clk" || [dict exists $second_of $inst]} continue
  set x [lindex [centre $inst] 0]
  lappend clk_flops [list $inst $x [dict get $branch_of $inst]]
  dict lappend branch_x [dict get $branch_of $inst] $x
}
set branch_rank {}
set rank 0
foreach item [lsort -real -index 1 [dict values [dict map {branch xs} $branch_x {
  list $branch [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}]
}]]] {
  dict set branch_rank [lindex $item 0] $rank
  incr rank
}
set keyed {}
foreach item $clk_flops {
  lappend keyed [list [lindex $item 0] [lindex $item 1] [dict get $branch_rank [lindex $item 2]]]
}
set clk_flops [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
set members {}
set count [llength $clk_flops]
set rank 0
foreach item $clk_flops {
  dict lappend members [expr {$rank * $clk_chains / $count}] [lindex $item 0]
  incr rank
}
set reg_flops {}
dict for {inst clock} $clock_of {
  if {$clock eq "reg_clk" && ![dict exists $second_of $inst]} {
    lappend reg_flops $inst
  }
}
dict set members $clk_chains $reg_flops

set chains {}
for {set k 0} {$k <= $clk_chains} {incr k} {
  set order [chain_order [dict get $members $k] [pin_centre scan_in\[$k\]] [pin_centre scan_out\[$k\]]]
  set chain {}
  foreach inst $order {
    if {[dict exists $first_of $inst]} {
      lappend chain [dict get $first_of $inst]
    }
    lappend chain $inst
  }
  # Falling-edge flops shift first.
  set early {}
  set late {}
  foreach inst $chain {
    if {[dict exists $falling $inst]} {
      lappend early $inst
    } else {
      lappend late $inst
    }
  }
  dict set chains $k [concat $early $late]
}

# WIRE LENGTH
proc signal_length {} {
  set total 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return $total
}
set length_before [signal_length]

# STITCH
# scan_in drives the first SI, each flop's output the next SI, and the last output takes the place of the
# tie that synthesis left on scan_out, behind the port's own buffer.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}

proc output_net {inst} {
  set term [output_term $inst]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $term connect $net
  }
  return $net
}

proc tie_load {port} {
  set net [[$::block findBTerm $port] getNet]
  set load [$::block findBTerm $port]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "$port has no driver"
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      return [list $load $driver]
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "$port is driven by [$driver getName], not by a tie"
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
}

set stitched 0
dict for {k chain} $chains {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    incr stitched
  }
  lassign [tie_load scan_out\[$k\]] load tie
  set tie_net [$load getNet]
  $load disconnect
  $load connect $net
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
if {$stitched != $scan_total} {
  error "$stitched of $scan_total scan flops stitched"
}

# PORT BUFFERS
# scan_in had no load when the ports were buffered, so it gets the master of the scan_out buffers here.
set port_buffer [[[[lindex [[[$block findBTerm scan_out\[0\]] getNet] getITerms] 0] getInst] getMaster] getName]
# insert_buffer numbers the names it is given, so the buffer and its net are renamed after.
for {set k 0} {$k <= $clk_chains} {incr k} {
  lassign [pin_centre scan_in\[$k\]] x y
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets scan_in\[$k\]] -buffer_name scan_input \
    -net_name scan_input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer rename scan_input$k
  [[$buffer findITerm Y] getNet] rename scan_input${k}_net
}

# REPAIR
# The wires from the pins to the chain ends, and a few long steps, break the slew limit unbuffered.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# The inserted buffers come without supply connections.
global_connect

# CHAIN REPORT
set report [open $build/reports/scan_chains.txt w]
puts $report "chain position instance clock inverting"
set lengths {}
set wire 0
set crossings 0
dict for {k chain} $chains {
  set position 0
  set previous [pin_centre scan_in\[$k\]]
  set previous_branch ""
  foreach inst $chain {
    set branch [dict get $branch_of $inst]
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      incr crossings
    }
    set previous_branch $branch
    set inverting [expr {[[[output_term $inst] getMTerm] getName] eq "QN" ? "yes" : "no"}]
    puts $report "$k $position [$inst getName] [dict get $clock_of $inst] $inverting"
    set here [centre $inst]
    set wire [expr {$wire + [distance $previous $here]}]
    set previous $here
    incr position
  }
  set wire [expr {$wire + [distance $previous [pin_centre scan_out\[$k\]]]}]
  lappend lengths $position
}
close $report
puts [format "stage scan: %d flops on 16 chains of %s, %.0f um between cell centres, HPWL %.0f um more" \
  $stitched [join $lengths /] [expr {double($wire) / $dbu}] [expr {double([signal_length] - $length_before) / $dbu}]]
puts "stage scan: $crossings hops between clock branches, [llength [lsort -unique [dict values $branch_of]]] branches"

write_db $build/3_scan.odb
