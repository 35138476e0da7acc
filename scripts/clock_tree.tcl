proc fail {message} {
  puts "CLOCK TREE FAIL: $message"
  exit 1
}

# INPUTS
# ACQ_DB names a database with a built tree and ACQ_CORNER the corner (SS, TT or FF), one per session.
# ACQ_SPEF, if set, gives extracted parasitics.
foreach name {ACQ_DB ACQ_CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(ACQ_CORNER)
if {$corner ni {SS TT FF}} {
  fail "ACQ_CORNER is $corner, not SS, TT or FF"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc_file [file join [file dirname [info script]] .. flow acq.sdc]
foreach file [list $::env(ACQ_DB) $sdc_file $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
set spef ""
if {[info exists ::env(ACQ_SPEF)] && $::env(ACQ_SPEF) ne ""} {
  set spef $::env(ACQ_SPEF)
  if {![file readable $spef]} {
    fail "missing $spef"
  }
}

# LIBRARIES
# The standard cells come first, so that times are in ps. The two SRAM views are typical only and are
# read at both corners.
foreach vt {LVT SLVT RVT} {
  foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    if {![file readable $lib_dir/asap7sc7p5t_$part]} {
      fail "missing $lib_dir/asap7sc7p5t_$part"
    }
    read_liberty $lib_dir/asap7sc7p5t_$part
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

if {[catch {read_db $::env(ACQ_DB)} message]} {
  fail "could not read $::env(ACQ_DB): $message"
}
if {[ord::get_db_block] eq "NULL"} {
  fail "$::env(ACQ_DB) holds no block"
}

# CONSTRAINTS
# The functional mode holds scan_en at 0, and the built tree makes the SDC propagate the clocks.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(ACQ_MODE)]} {
  set ::env(ACQ_MODE) func
}
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "could not read $sdc_file: $message"
}
if {[llength [get_clocks -quiet clk]] != 1} {
  fail "the SDC defines no clock clk"
}

# PARASITICS
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "could not read $spef: $message"
  }
  set parasitics "extracted, $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# TREE
# A clk port that drives the sinks straight away means that no tree has been built.
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL"} {
  fail "the design has no clk port"
}
set root_loads [[$clock_port getNet] getITermCount]
if {$root_loads > 64} {
  fail "the clk port drives $root_loads pins, so no clock tree has been built"
}

# SINKS
# Flop clock pins, and the clock pins of the macros, that the clk clock reaches.
proc reached_by_clk {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk"} {
      return 1
    }
  }
  return 0
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[reached_by_clk $pin]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macros [get_cells -quiet -hierarchical -filter "is_memory"]
set macro_sinks 0
foreach macro $macros {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {[reached_by_clk $pin]} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_sinks
    }
  }
}
if {[dict size $sinks] == 0} {
  fail "no flop or macro clock pin is reached by clk"
}

# INSERTION DELAY
# The arrival of the rising clk edge at each sink, late and early, with the SDC's derates.
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/checks/clock_tree_$corner.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-10s %-10s %s" late_ps early_ps pin]
set late_max -1e30
set late_min 1e30
set early_max -1e30
set early_min 1e30
dict for {pin pin_object} $sinks {
  set late [get_property $pin_object arrival_max_rise]
  set early [get_property $pin_object arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    fail "no clock arrival at $pin"
  }
  puts $report [format "%-10.1f %-10.1f %s" $late $early $pin]
  if {$late > $late_max} {
    set late_max $late
    set late_max_pin $pin
  }
  if {$late < $late_min} {
    set late_min $late
    set late_min_pin $pin
  }
  set early_max [expr {max($early_max, $early)}]
  set early_min [expr {min($early_min, $early)}]
}
close $report

# RESULT
set skew [expr {$late_max - $late_min}]
puts "clock tree of clk at $corner, parasitics $parasitics"
puts "arrivals carry the SDC's derates, and the macro views are typical only, so macro figures are estimates"
puts "[dict size $sinks] sinks: [expr {[dict size $sinks] - $macro_sinks}] flop and $macro_sinks macro clock pins of [llength $macros] macros"
puts [format "%-22s %9s %9s %9s" "" max min skew]
puts [format "%-22s %9.1f %9.1f %9.1f" "late arrival, ps" $late_max $late_min $skew]
puts [format "%-22s %9.1f %9.1f %9.1f" "early arrival, ps" $early_max $early_min [expr {$early_max - $early_min}]]
puts "latest sink   $late_max_pin"
puts "earliest sink $late_min_pin"
puts "per-pin arrivals in $report_file"

# CLOCK_INSERTION_LIMIT_PS and CLOCK_SKEW_LIMIT_PS replace the limits, for a run that must fail.
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}

set failed 0
if {$late_max > $insertion_limit} {
  puts [format "CLOCK TREE FAIL: insertion delay %.1f ps at %s is above %.0f ps" $late_max $corner $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "CLOCK TREE FAIL: skew %.1f ps at %s is above %.0f ps" $skew $corner $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "CLOCK TREE PASS: %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $corner $late_max $insertion_limit $skew $skew_limit]
