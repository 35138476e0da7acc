# Port timing of the routed design at one corner, as the Liberty timing model should state it.
# It is the reference side of scripts/check_views.py; run by openroad, one corner a session:
#
#   ACQ_DB=6_final.odb ACQ_SPEF=6_final_SS.spef ACQ_CORNER=SS REF_OUT=ref_SS.tsv \
#     openroad -no_init -exit scripts/check_views_timing.tcl
#
# The session is sign-off's (signoff help timing): the corner's Liberty, the final database, the corner's SPEF read
# before and after the SDC, flow/acq.sdc in mode func with the tree built (clocks propagated), on-chip variation.
# The figures are then taken under the model's conventions, which write_timing_model applies:
#   - no derates: the model carries none (the top level applies its own);
#   - the ports driven ideally: the SDC's set_driving_cell is held back, so a port switches with no slew and no
#     driver delay is counted into the block (the top level times its own driver against the pin capacitance);
#   - no port delays and no uncertainty: the arcs count from the edge at the port, and the clock arcs from the edge
#     at the clock port.
# Each figure is also taken with the SDC's derates, and with derates and drivers (sign-off's own conditions), so
# that the size of each convention is known (variants model, derated, signoff).
#
# Lines of REF_OUT, times in ps:
#   input   VARIANT PORT setup|hold rise|fall CLOCK VALUE ENDPOINT
#   output  VARIANT PORT rise|fall CLOCK MAX MIN WIRE STARTPOINT_OF_MAX  (WIRE: the late path's last net, driver to port)
#   latency VARIANT CLOCK rise|fall MIN MAX SINKS EARLIEST LATEST       (every register and macro clock pin)
#   constant PORT VALUE                                                (held by case analysis: no arcs)
#   load PORT FF                                                       (the SDC's set_load on an output)
#   end

proc fail {message} {
  puts "CHECK VIEWS FAIL: $message"
  exit 1
}
foreach name {ACQ_DB ACQ_SPEF ACQ_CORNER REF_OUT FLOW_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(ACQ_CORNER)
if {$corner ni {SS TT FF}} { fail "ACQ_CORNER is $corner, not SS, TT or FF" }
foreach file [list $::env(ACQ_DB) $::env(ACQ_SPEF) $::env(FLOW_DIR)/acq.sdc $::env(FLOW_DIR)/platform.tcl] {
  if {![file readable $file]} { fail "missing $file" }
}
set variants {model}
if {![info exists ::env(REF_VARIANTS)] || $::env(REF_VARIANTS) ne "model"} {
  set variants {model derated signoff}
}

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(ACQ_DB)
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ACQ_SPEF)] 1]
  read_spef $::env(ACQ_SPEF)
  sta::set_path_divider /
}
read_parasitics

# DRIVERS AND DERATES
# The SDC's driving cells are recorded and held back, its derates recorded and applied; both are replayed later.
set ::held_drivers {}
rename ::sta::set_drive_cell_cmd ::sta::real_set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {args} { lappend ::held_drivers $args }
set ::derates {}
foreach kind {"" _cell _inst _net} {
  set command ::sta::set_timing_derate${kind}_cmd
  if {[info commands $command] eq ""} continue
  rename $command ::sta::real_set_timing_derate${kind}_cmd
  proc $command {args} [format {
    lappend ::derates [list ::sta::real_set_timing_derate%s_cmd {*}$args]
    ::sta::real_set_timing_derate%s_cmd {*}$args
  } $kind $kind]
}

# CONSTRAINTS
# Mode func, as sign-off's first mode; SIGNOFF_MODE would win over ACQ_MODE in the SDC.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(ACQ_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_DIR)/acq.sdc} message]} { fail "could not read flow/acq.sdc: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
if {![llength $::held_drivers]} { fail "the SDC sets no driving cell, so the signoff variant would equal the model" }
if {![llength $::derates]} { fail "the SDC sets no derate, so the derated variant would equal the model" }

set out [open $::env(REF_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.5f [expr {$seconds * 1e12}] }
proc name {object} { sta::get_full_name $object }

set clock_ports {}
foreach clock [all_clocks] { foreach pin [$clock sources] { dict set clock_ports [name $pin] [name $clock] } }
set inputs {}
set outputs {}
proc top_pins {} {
  set found {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} { lappend found [$pins next] }
  $pins finish
  return $found
}
foreach pin [top_pins] {
  if {[sta::pin_direction $pin] ne "input"} continue
  set port [name $pin]
  if {[dict exists $clock_ports $port]} continue
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} { emit constant $port $value; continue }
  lappend inputs $pin
}
foreach pin [top_pins] {
  if {[sta::pin_direction $pin] ne "output"} continue
  lappend outputs $pin
  if {[catch {emit load [name $pin] [format %.4f [expr {1e15 * [sta::port_ext_pin_cap [$pin port] max]}]]} message]} {
    fail "can't read the load of [name $pin]: $message"
  }
}
# The pin that drives each output's net inside the block.
foreach pin $outputs {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} { set ::drivers($pin) [[$edges next] from_pin] }
  $edges finish
  if {![info exists ::drivers($pin)]} { fail "[name $pin] has no driver" }
}
if {[llength $inputs] < 100 || [llength $outputs] < 100} {
  fail "[llength $inputs] timed inputs and [llength $outputs] outputs: the design was not read whole"
}

proc paths {args} {
  sta::find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

# Setup: the data delay from the port to the check, plus the check's margin, less the capturing clock's latency;
# hold: the latency plus the margin, less the data delay. The worst endpoint of each clock gives the arc.
proc measure_inputs {variant} {
  foreach pin $::inputs {
    foreach rf {rise fall} {
      foreach {role side} {setup max hold min} {
        set worst {}
        foreach end [paths -${rf}_from [list $pin] -path_delay $side] {
          if {[$end is_unconstrained]} continue
          set clock [$end target_clk]
          set label [expr {$clock eq "NULL" ? "none" : [name $clock]}]
          set path [$end path]
          set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
          set value [expr {$side eq "max" ? $delay + [$end margin] - [$end target_clk_delay]
                                          : [$end target_clk_delay] + [$end margin] - $delay}]
          if {![dict exists $worst $label] || $value > [lindex [dict get $worst $label] 0]} {
            dict set worst $label [list $value [name [$end pin]]]
          }
        }
        dict for {label found} $worst {
          emit input $variant [name $pin] $role $rf $label [ps [lindex $found 0]] [lindex $found 1]
        }
      }
    }
  }
}

# Clock to output: the arrival at the port from the launching clock's edge at the clock port, late and early.
proc measure_outputs {variant} {
  foreach pin $::outputs {
    foreach rf {rise fall} {
      set found {}
      foreach side {max min} {
        foreach end [paths -${rf}_to [list $pin] -path_delay $side] {
          if {[$end is_unconstrained]} continue
          set clock [sta::get_property $end startpoint_clock]
          set label [expr {$clock eq "" || $clock eq "NULL" ? "none" : [name $clock]}]
          dict set found $label $side [list [$end data_arrival_time] [sta::get_full_name [sta::get_property $end startpoint]]]
        }
      }
      # Taken once the path ends are read: a new arrival query can free them.
      set wire [expr {[get_property $pin arrival_max_$rf] - [get_property $::drivers($pin) arrival_max_$rf]}]
      dict for {label sides} $found {
        if {![dict exists $sides max] || ![dict exists $sides min]} { fail "[name $pin] $rf from $label has no late or no early path" }
        emit output $variant [name $pin] $rf $label [ps [lindex [dict get $sides max] 0]] [ps [lindex [dict get $sides min] 0]] \
          [format %.5f $wire] [lindex [dict get $sides max] 1]
      }
    }
  }
}

# Insertion: the latency of each clock edge at every register and macro clock pin it reaches, earliest and latest.
proc measure_latency {variant} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key clock scene source
          set slot [list $clock $source $side]
          if {![dict exists $found $slot]} {
            dict set found $slot [list $time [name $pin] {}]
          }
          lassign [dict get $found $slot] best best_pin pins
          if {($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
            set best $time
            set best_pin [name $pin]
          }
          dict set pins [name $pin] 1
          dict set found $slot [list $best $best_pin $pins]
        }
      }
    }
  }
  foreach clock [lsort [lmap c [all_clocks] { name $c }]] {
    foreach source {rise fall} {
      if {![dict exists $found [list $clock $source min]] || ![dict exists $found [list $clock $source max]]} {
        fail "no $source latency of $clock"
      }
      lassign [dict get $found [list $clock $source min]] early early_pin pins
      lassign [dict get $found [list $clock $source max]] late late_pin
      emit latency $variant $clock $source [ps $early] [ps $late] [dict size $pins] $early_pin $late_pin
    }
  }
}

proc measure {variant} {
  if {$variant ni $::variants} return
  set start [clock seconds]
  measure_inputs $variant
  measure_outputs $variant
  measure_latency $variant
  puts "variant $variant measured in [expr {[clock seconds] - $start}] s"
}

# derated: the SDC's derates, ideal drive
measure derated
# model: no derates, ideal drive
unset_timing_derate
measure model
# signoff: derates and drivers as the SDC sets them
foreach call $::derates { {*}$call }
foreach call $::held_drivers { ::sta::real_set_drive_cell_cmd {*}$call }
measure signoff

emit end
close $out
puts "reference timing of $corner written to $::env(REF_OUT)"
