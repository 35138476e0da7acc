set stage $::env(HOLD_STAGE)
set out_dir $::env(HOLD_OUT)
set window 40.0                        ;# ps, endpoints under it are written
file mkdir $out_dir

# ENDPOINTS NEAR HOLD
# One line per endpoint, scan_en value and corner: slack, launch and capture clock latency in ps, and the kind
# and name of the worst hold path's startpoint and endpoint. The value free is the flow's own setting, and the
# timer is left in it.
# A path end gives the capture latency and a skew that has the uncertainty and the common-path credit taken
# off, and the credit is the capture side's share of the required time. The launch latency is rebuilt from
# these. For a port it comes out near 0, since the input delay already counts from a register's clock pin.
set hold_uncertainty 8.0               ;# ps, the SDC's on every clock
proc launch_latency {end} {
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set credit [expr {$capture + $::hold_uncertainty + [sta::time_sta_ui [$end margin]] \
    - [sta::time_sta_ui [$end data_required_time]]}]
  return [expr {[sta::time_sta_ui [$end clk_skew]] + $capture + $::hold_uncertainty + $credit}]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    return register
  } elseif {[string match ICG* $name]} {
    return gate
  }
  return cell
}

proc near_hold {file} {
  set out [open $file w]
  foreach {mode value} {free "" func 0 shift 1} {
    if {$value ne ""} {
      set_case_analysis $value [get_ports scan_en]
    }
    foreach corner $::corners {
      set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $::window]
      foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        puts $out [format "%s %s %.2f %.2f %.2f %s %s %s %s" $mode $corner [get_property $end slack] \
          [launch_latency $end] [sta::time_sta_ui [$end target_clk_delay]] \
          [pin_kind $start] [pin_kind $finish] [get_full_name $start] [get_full_name $finish]]
      }
    }
    if {$value ne ""} {
      unset_case_analysis [get_ports scan_en]
    }
  }
  close $out
}

# CELLS ADDED
# One line per cell that the repair added: name, master, the pin that drives its input, the register, macro
# and port pins that its output reaches through logic (the repair also buffers gate inputs some levels ahead of
# an endpoint), and a colon before the pins that its output drives. Database names keep the netlist's escapes
# (dec_bits\[4\]).
proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# At most limit nets are searched.
proc reached_endpoints {net {limit 400}} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] && [dict size $seen] < $limit} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        lappend found [term_name $iterm]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc added_cells {before file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set driver -
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isOutputSignal]} {
            lappend loads [term_name $load]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads [$bterm getName]
        }
      } elseif {[$iterm isInputSignal]} {
        set source [$net getFirstOutput]
        if {$source ne "NULL"} {
          set driver [term_name $source]
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
          }
        }
      }
    }
    set reached {}
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set reached [reached_endpoints [$output getNet]]
    }
    puts $out [join [concat [list [$inst getName] [[$inst getMaster] getName] $driver] $reached : $loads]]
  }
  close $out
}

# REPAIR WRAPPER
# The hold repair of the stage runs as it is, with the endpoints written before and after it. The routing stage
# stops there, before the incremental routing and the detailed router, with its hold read in each mode.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [uplevel 1 [list flow_repair_timing {*}$args]]
  }
  near_hold $::out_dir/${::stage}_before.txt
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  set result [uplevel 1 [list flow_repair_timing {*}$args]]
  added_cells $before $::out_dir/${::stage}_added.txt
  near_hold $::out_dir/${::stage}_after.txt
  puts "hold probe: $::stage, [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added by the hold repair"
  if {$::stage eq "route"} {
    hold_by_mode route_probe
    exit 0
  }
  return $result
}

source $::env(FLOW_DIR)/$stage.tcl
