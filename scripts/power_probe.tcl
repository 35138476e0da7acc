set corners [list $::env(PROBE_CORNER)]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PROBE_DB)
design_settings
set block [ord::get_db_block]
set corner [lindex $corners 0]
set change [expr {[info exists ::env(PROBE_CHANGE)] ? $::env(PROBE_CHANGE) : "none"}]
set mode [expr {[info exists ::env(PROBE_MODE)] ? $::env(PROBE_MODE) : "func"}]
set spef $::env(PROBE_SPEF)

# CELLS
proc standard_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAP)} [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc masters {} {
  set table {}
  foreach inst [standard_cells] {
    dict set table [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
  return $table
}

# SINGLE-REGISTER DELAY BUFFERS
# A chain of clk_delay_N buffers that ends at one scan flop's clock pin belongs to that flop, as in
# clock_delay_buffers.tcl. delay_short keeps the chains of two (registers 30 ps early or more).
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_delay {inst} {
  regexp {(^|/)clk_delay_[0-9]+$} [$inst getName]
}

proc delay_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![is_delay $inst]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_delay [$driver getInst]]} continue
    set chain [list $inst]
    while {1} {
      set pins [loads [[[lindex $chain end] findITerm Y] getNet]]
      if {[llength $pins] != 1} break
      set next [[lindex $pins 0] getInst]
      if {[is_delay $next]} {
        lappend chain $next
        continue
      }
      if {[[[lindex $pins 0] getMTerm] getName] eq "CLK" && [string match SDF* [[$next getMaster] getName]]} {
        lappend chains $chain
      }
      break
    }
  }
  return $chains
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set pins [loads $output]
  odb::dbInst_destroy $inst
  foreach iterm $pins {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# CHANGE ON THE COPY
# The copy is edited before the SPEF is read. A flop that lost its buffer then sits on the leaf net
# without a parasitic node of its own, and the stub that went to the buffer stands for its wire.
set before [masters]
switch -glob $change {
  none {}
  delay_all -
  delay_short {
    set removed 0
    set registers 0
    foreach chain [delay_chains] {
      if {$change eq "delay_short" && [llength $chain] > 1} continue
      foreach inst $chain {
        remove_buffer $inst
        incr removed
      }
      incr registers
    }
    puts "probe: removed $removed delay buffers in front of $registers registers"
  }
  scan_R -
  scan_SL {
    set flavour [string range $change 5 end]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^(SDFHx[0-9]+_ASAP7_75t)_L$} [[$inst getMaster] getName] -> stem]} {
        $inst swapMaster [$db findMaster ${stem}_$flavour]
        incr count
      }
    }
    puts "probe: swapped $count scan flops to _$flavour"
  }
  leaf_* {
    set master [[ord::get_db] findMaster [string range $change 5 end]_ASAP7_75t_SL]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        $inst swapMaster $master
        incr count
      }
    }
    puts "probe: $count leaf buffers to [$master getName]"
  }
  recover_* -
  scan_R_kept {}
  default {
    error "power_probe: unknown change $change"
  }
}

set after_timing [expr {[string match recover_* $change] || $change eq "scan_R_kept"}]
if {[info exists ::env(PROBE_SAVE)] && !$after_timing} {
  write_db $::env(PROBE_SAVE)
}

# PARASITICS AND CONSTRAINTS
read_spef_corners $spef
read_constraints $mode [list read_spef_corners $spef]

# POWER RECOVERY
# The resizer works on global-route estimates, with the stages' setup margin of 5 ps. With the SPEF loaded,
# or on placement estimates, it crashed on its first pass (segmentation fault). The SPEF is read again for
# the report, and the database is written so that the other corners can be read from it.
if {[string match recover_* $change]} {
  set percent [string range $change 8 end]
  estimate_parasitics -global_routing
  report_corners estimates
  repair_timing -recover_power $percent -setup_margin 5
  read_spef_corners $spef
  set after [masters]
  set resized 0
  dict for {name master} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $master} {
      incr resized
    }
  }
  puts "probe: recover_power $percent changed $resized cells, [expr {[dict size $after] - [dict size $before]}] cells more"
  if {[info exists ::env(PROBE_SAVE)]} {
    write_db $::env(PROBE_SAVE)
  }
}

# RVT WHERE SETUP ALLOWS
# Every LVT scan flop goes to RVT, then the flops at either end of a path under the margin (PROBE_MARGIN,
# 5 ps as in the stages) go back to LVT, in rounds until no path is under it.
if {$change eq "scan_R_kept"} {
  set margin [expr {[info exists ::env(PROBE_MARGIN)] ? $::env(PROBE_MARGIN) : 5.0}]
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFHx[0-9]+_ASAP7_75t)_L$} [[$inst getMaster] getName] -> stem]} {
      $inst swapMaster [$db findMaster ${stem}_R]
      dict set rvt [$inst getName] $stem
    }
  }
  for {set round 1} {$round <= 8} {incr round} {
    set back 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [dict exists $rvt [$inst getName]]} {
          $inst swapMaster [$db findMaster [dict get $rvt [$inst getName]]_L]
          dict unset rvt [$inst getName]
          incr back
        }
      }
    }
    puts [format "probe: round %d, %d flops back to LVT, %d stay RVT, setup WNS %.1f ps" $round $back \
      [dict size $rvt] [sta::worst_slack -max -corner $corner]]
    if {$back == 0} break
  }
  if {[info exists ::env(PROBE_SAVE)]} {
    write_db $::env(PROBE_SAVE)
  }
}

# TIMING
report_corners "$change $mode"
puts [format "probe: %s %s %s setup WNS %.1f ps, hold WNS %.1f ps" $change $mode $corner \
  [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]

# SLVT SHARE
set total 0
set slvt 0
foreach inst [standard_cells] {
  incr total
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "probe: SLVT share %.2f%% (%d of %d cells)" [expr {100.0 * $slvt / $total}] $slvt $total]

# CLOCK TO QN
# Mean and worst of the late QN arrival less the late clock arrival over the LVT scan flops of r24.
set delays {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ SDFHx*"] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $before $name] || ![string match *_L [dict get $before $name]]} continue
  set clock [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] arrival_max_rise]
  set output [get_pins -of_objects $inst -filter "lib_pin_name == QN"]
  set launch [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
  if {[string is double -strict $clock] && abs($clock) < 1e6 && abs($launch) < 1e6} {
    lappend delays [expr {$launch - $clock}]
  }
}
if {[llength $delays]} {
  puts [format "probe: clock to QN %s over %d flops, mean %.2f ps, worst %.2f ps" $corner [llength $delays] \
    [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$delays]] / [llength $delays]}] [tcl::mathfunc::max {*}$delays]]
}

# CLOCK SLEW
if {$corner eq "TT"} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner TT $pin
    set text [sta::redirect_string_end]
    if {[regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
      set worst [expr {max($worst, $late)}]
    }
  }
  puts [format "probe: worst register clock pin slew at TT %.1f ps" $worst]
}

# POWER AT THE WORKLOAD
if {[info exists ::env(PROBE_ACTIVITY)]} {
  # The activity file fills ::so::activity, whose namespace must exist.
  namespace eval ::so {}
  source $::env(PROBE_ACTIVITY)
  report_power -digits 6
  if {[info exists ::env(PROBE_TSV)]} {
    set table [open $::env(PROBE_TSV) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
      puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
  }
}
