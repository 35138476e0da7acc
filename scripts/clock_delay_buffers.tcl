# One corner a session, so that the arrival properties are that corner's.
set corners [list $::env(HOLD_CORNER)]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(HOLD_DB)
design_settings
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Extracted wires when HOLD_SPEF names them, placement estimates otherwise. Without a SPEF the buffers are
# also taken out and the tree measured again, on the same estimates.
if {[info exists ::env(HOLD_SPEF)]} {
  set parasitics [list read_spef_corners $::env(HOLD_SPEF)]
} else {
  set_wire_rc -clock -layer M5
  set parasitics {estimate_parasitics -placement}
}
uplevel #0 $parasitics
read_constraints func $parasitics

# DELAY BUFFERS
# The tree stage names every delay buffer clk_delay_N. A chain of them that ends at one register clock pin
# belongs to that register; one that ends at a clock gate or the tap delays a whole branch.
proc chain_end {inst} {
  while {1} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![regexp {(^|/)clk_delay_[0-9]+$} [$next getName]]} {
      return $load
    }
    set inst $next
  }
}

set single {}
set branch {}
set delayed {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)clk_delay_[0-9]+$} [$inst getName]]} continue
  set end [chain_end $inst]
  if {$end ne "" && [[$end getMTerm] getName] eq "CLK" && [string match SDF* [[[$end getInst] getMaster] getName]]} {
    lappend single $inst
    dict set delayed [[$end getInst] getName] 1
  } else {
    lappend branch $inst
  }
}
puts "delay buffers: [llength $single] in front of [dict size $delayed] single registers, [llength $branch] in front of branches"

# TREE AND HOLD
# Late arrival of clk at every register and macro clock pin and its spread, as the clock tree check reads
# them, and hold in the functional mode with the endpoints under 0 and under the stages' margins.
proc measure {label} {
  set corner [lindex $::corners 0]
  set late {}
  set pins [all_registers -clock_pins -clock clk]
  foreach macro [get_cells -quiet -hierarchical -filter "is_memory"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend late $arrival
    }
  }
  set counts {}
  foreach limit {0 15 20} {
    lappend counts [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit]]
  }
  puts [format "delay buffers: %s %s clk pins %d, late arrival %.1f to %.1f ps, skew %.1f ps, hold WNS %.1f ps, TNS %.1f ps, endpoints under 0, 15, 20 ps: %s" \
    $label $corner [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] [join $counts ", "]]
}
measure with

# POWER
# At TT only. The clock toggles every cycle at 900 MHz in this estimate, gates and the workload left out. The
# switched capacitance that the buffers add is their input pins and the wire of their output nets; the timer's
# power of the buffers themselves (internal, their output nets, leakage) is summed from report_power.
if {$corners eq "TT"} {
  set input_cap 0.0
  set wire_cap 0.0
  foreach inst $single {
    set input_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/A] 0]
    set input_cap [expr {$input_cap + [get_property $input_pin capacitance]}]
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    set wire_cap [expr {$wire_cap + [$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  }
  set voltage 0.7
  set frequency 0.9e9
  puts [format "delay buffers: input pins %.2f fF, output wires %.2f fF, switching %.3f mW at %.2f V and %.0f MHz" \
    $input_cap $wire_cap [expr {($input_cap + $wire_cap) * 1e-15 * $voltage * $voltage * $frequency * 1e3}] \
    $voltage [expr {$frequency / 1e6}]]
  sta::redirect_string_begin
  report_power -instances [lmap inst $single {get_cells [$inst getName]}] -digits 6
  set text [sta::redirect_string_end]
  set sums {0.0 0.0 0.0}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\S+$} $line -> internal switching leakage]} {
      set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
        [expr {[lindex $sums 2] + $leakage}]]
    }
  }
  puts [format "delay buffers: timer's power of the buffers at TT, internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
    {*}[lmap value $sums {expr {$value * 1e3}}]]
}

# WITHOUT THE SINGLE-REGISTER BUFFERS
if {![info exists ::env(HOLD_SPEF)]} {
  foreach inst $single {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  measure without
}
