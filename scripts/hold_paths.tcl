source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
read_db $::env(HOLD_DB)
design_settings
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS AND CONSTRAINTS
# Extracted wires when HOLD_SPEF names them, read around the SDC as sign-off reads them, and placement
# estimates otherwise. The functional SDC is read, and each mode is then set on scan_en as the stages do; hold
# does not depend on the period, and the minimum port delays are the same in both modes.
if {[info exists ::env(HOLD_SPEF)]} {
  set parasitics [list read_spef_corners $::env(HOLD_SPEF)]
} else {
  set_wire_rc -clock -layer M5
  set parasitics {estimate_parasitics -placement}
}
uplevel #0 $parasitics
read_constraints func $parasitics
unset_case_analysis [get_ports scan_en]

# CELLS
# Hold buffers (holdN, in the hierarchy of their load) and clock delay buffers (clk_delay_N), one line each:
# name, master, x and y in um, the pin that drives its input and the pins that its output drives.
proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

set out [open $out_dir/cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)(hold|clk_delay_)[0-9]+$} $name]} continue
  set driver -
  set loads {}
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input ne "NULL"} {
    set source [$input getFirstOutput]
    if {$source ne "NULL"} {
      set driver [term_name $source]
    }
    foreach bterm [$input getBTerms] {
      set driver [$bterm getName]
    }
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [term_name $iterm]
      }
    }
    foreach bterm [$output getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [concat [list $name [[$inst getMaster] getName] [format %.2f [expr {double($x) / $dbu}]] \
    [format %.2f [expr {double($y) / $dbu}]] $driver] $loads]]
}
close $out

# HOLD CELL PATHS
# Every hold cell followed back through buffers to its source and forward through buffers to the pins that it
# reaches, one line each: name, master, area in um2, the source with its kind and clock branch, a colon, and
# each reached pin with its kind and branch. A kind is port, register, si, macro or logic, and a branch is
# clock_branch of the register (- for anything else).
proc passes_signal {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc instance_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    return register
  }
  return logic
}

set branches [dict create]
proc branch_of {inst} {
  set name [$inst getName]
  if {![dict exists $::branches $name]} {
    dict set ::branches $name [clock_branch $inst]
  }
  return [dict get $::branches $name]
}

proc pin_record {iterm} {
  set inst [$iterm getInst]
  set kind [instance_kind $inst]
  set branch -
  if {$kind eq "register"} {
    set branch [branch_of $inst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set kind si
    }
  }
  return [list [term_name $iterm] $kind $branch]
}

proc hold_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {- - -}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] port -]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {- - -}
    }
    set inst [$driver getInst]
    if {![passes_signal $inst]} {
      return [pin_record $driver]
    }
  }
}

proc hold_reach {inst} {
  set reached {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend reached [$bterm getName] port -
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[passes_signal [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend reached {*}[pin_record $iterm]
      }
    }
  }
  return $reached
}

set out [open $out_dir/hold_reach.txt w]
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [join [concat [list [$inst getName] [$master getName] [format %.4f $area]] [hold_source $inst] : \
    [hold_reach $inst]]]
}
close $out

# SCAN HOPS
# Every SI pin with the register or port that drives it through buffers, the buffers on the way, the distance
# between the two cells in um, and for the capturing and then the launching register the branch of the tree
# (its clock gate, the tap or reg_clk), the leaf buffer that drives its clock pin (delay buffers skipped) and
# the clock arrival at its clock pin, latest (SS) and earliest (FF), in ps, and last the clock_branch of the
# capturing and the launching register.
proc through_buffers {iterm} {
  set count 0
  while {1} {
    set net [$iterm getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [lindex $bterms 0] : "-"}] $count]
    }
    set inst [$source getInst]
    if {![passes_signal $inst]} {
      return [list $source $count]
    }
    incr count
    set iterm [$inst findITerm A]
  }
}

proc clock_arrivals {inst} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    return {- -}
  }
  return [list [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin arrival_min_rise]]]
}

proc clock_source {inst} {
  set leaf -
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [concat [list [[lindex [$net getBTerms] 0] getName] $leaf] [clock_arrivals $inst]]
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set driver [$source getInst]
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [concat [list $name $leaf] [clock_arrivals $inst]]
    }
    if {$name eq "clk_trunk_tap"} {
      return [concat [list tap $leaf] [clock_arrivals $inst]]
    }
    if {$leaf eq "-" && ![regexp {(^|/)clk_delay_[0-9]+$} $name]} {
      set leaf $name
    }
    set iterm [$driver findITerm A]
  }
  return [concat [list - $leaf] [clock_arrivals $inst]]
}

set si_pins {}
set out [open $out_dir/hops.txt w]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  lassign [through_buffers $si] source count
  lassign [$inst getLocation] x y
  set launch {- - - -}
  set launch_branch -
  if {[string match *dbITerm* $source]} {
    if {[instance_kind [$source getInst]] eq "register"} {
      set launch_branch [branch_of [$source getInst]]
    }
    lassign [[$source getInst] getLocation] source_x source_y
    set distance [expr {double(abs($x - $source_x) + abs($y - $source_y)) / $dbu}]
    set launch [clock_source [$source getInst]]
    set source [term_name $source]
  } elseif {$source ne "-"} {
    set source [$source getName]
    set distance -1
  } else {
    set distance -1
  }
  puts $out [join [concat [list [$inst getName]/SI $source $count [format %.2f $distance]] \
    [clock_source $inst] $launch [branch_of $inst] $launch_branch]]
  lappend si_pins [get_pins -quiet [$inst getName]/SI]
}
close $out

# SCAN HOP TIMING
# The hold path into every SI pin at each corner, in the shift mode: slack, launch latency (early) and capture
# latency (late), derates included, and the skew that the timer counts, with the uncertainty and the
# common-path credit taken off. The launch latency is rebuilt from the path end, whose common-path credit is
# the capture side's share of the required time.
set hold_uncertainty 8.0               ;# ps, the SDC's on every clock
proc launch_latency {end} {
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set credit [expr {$capture + $::hold_uncertainty + [sta::time_sta_ui [$end margin]] \
    - [sta::time_sta_ui [$end data_required_time]]}]
  return [expr {[sta::time_sta_ui [$end clk_skew]] + $capture + $::hold_uncertainty + $credit}]
}

set_case_analysis 1 [get_ports scan_en]
foreach corner $corners {
  set out [open $out_dir/hops_$corner.txt w]
  set ends [find_timing_paths -path_delay min -scenes $corner -to $si_pins -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach end $ends {
    puts $out [format "%.2f %.2f %.2f %.2f %s %s" [get_property $end slack] [launch_latency $end] \
      [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end clk_skew]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $out
}
unset_case_analysis [get_ports scan_en]

# ENDPOINTS NEAR HOLD
# Every endpoint under 60 ps at each corner in the functional mode, to set against the stages' own readings.
set_case_analysis 0 [get_ports scan_en]
set out [open $out_dir/endpoints.txt w]
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 60] {
    puts $out [format "%s %.2f %s" $corner [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
close $out
unset_case_analysis [get_ports scan_en]

# WORST HOLD PATH BY MODE
# Each mode's worst hold path at each corner, and whether an SE or SI pin lies on it. The timer keeps the
# unconditioned SI and D checks of the scan cells whatever scan_en holds. Switching off the cells' default arcs
# (sta_cond_default_arcs_enabled) would drop them, but it drops the default clock-to-QN arc of every register
# too, and with it every path launched by a register, so the endpoints are split by pin afterwards instead.
proc endpoint_summary {mode corner} {
  set end [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] 0]
  set scan_pin no
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port] && [$pin port_name] in {SE SI}} {
      set scan_pin [$pin port_name]
    }
  }
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set failing [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts [format "hold paths: %s %s WNS %.1f ps, TNS %.1f ps, %d endpoints under 0, worst %s to %s, scan pin %s" \
    $mode $corner $slack [sta::total_negative_slack -min -corner $corner] $failing $start $finish $scan_pin]
}

foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach corner $corners {
    endpoint_summary $mode $corner
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {input_pin slew} -digits 1 \
      > $out_dir/worst_${mode}_$corner.txt
  }
  unset_case_analysis [get_ports scan_en]
}

# POWER OF THE HOLD BUFFERS
# At TT, with every net that no clock drives at 0.1 transitions a cycle of clk, since the workload's activity
# is not read here, so the figure is an estimate.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells [get_cells [$inst getName]]
  }
}
set_power_activity -global -activity 0.1
sta::redirect_string_begin
report_power -instances $hold_cells -scene TT -digits 6
set text [sta::redirect_string_end]
set sums {0.0 0.0 0.0}
foreach line [split $text \n] {
  if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\S+$} $line -> internal switching leakage]} {
    set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
      [expr {[lindex $sums 2] + $leakage}]]
  }
}
set area 0.0
foreach cell $hold_cells {
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts [format "hold paths: %d hold buffers, %.1f um2, at TT and 0.1 transitions a cycle internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
  [llength $hold_cells] $area {*}[lmap value $sums {expr {$value * 1e3}}]]
