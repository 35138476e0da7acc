# The constraints of one mode, as flow/acq.sdc states them and as a written SDC view holds them, one per line in
# the same words, for scripts/check_views.py to compare. Run by tclsh:
#
#   tclsh scripts/check_views_sdc.tcl PORTS MODE flow/acq.sdc VIEW.sdc
#
# PORTS holds the block's signal ports, "name input|output" a line. Each SDC is evaluated in an interpreter of its
# own whose SDC commands only record what they are given; flow/acq.sdc is evaluated with the tree built and
# ACQ_MODE set to MODE, and its at_mean_arrival (from /opt/signoff/sdc.tcl) stands for a reference pin. Lines:
#
#   flow|view clock NAME PERIOD SOURCES | uncertainty setup|hold CLOCK PS | propagated CLOCK | case PORT VALUE
#   flow|view input_delay|output_delay PORT CLOCK max|min PS reference|edge
#   flow|view driving_cell PORT CELL PIN TRISE TFALL | load PORT FF | derate early|late TYPE OBJECT FACTOR
#   flow|view max_delay FROM TO PS ignore_latency|- | false_path setup|hold|both FROM TO
#   view reference_pin CLOCK PIN          (the register pin that a view's delays count from)
#   flow|view unparsed TEXT               (a command that the check does not know: it fails)

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh check_views_sdc.tcl PORTS MODE FLOW_SDC VIEW_SDC"
  exit 2
}
lassign $argv ports_file mode flow_sdc view_sdc
set ports {}
set stream [open $ports_file]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { dict set ports [lindex $line 0] [lindex $line 1] }
}
close $stream

# The recording commands, shared by both interpreters; SIDE says whose record it is.
proc record {side args} { puts "$side [join $args { }]" }
proc num {value} { format %.4f $value }
proc flat {objects} {
  set found {}
  foreach object $objects {
    if {[llength $object] != 1 || [lindex $object 0] ne $object} {
      lappend found {*}[flat $object]
    } else {
      lappend found $object
    }
  }
  return $found
}
proc names {objects} { lmap object [flat $objects] { lindex [split $object :] end } }
proc label {objects} {
  set words [lsort [lmap object [flat $objects] { regsub {^(port|clock|pin|libcell):} $object {\1 } }]]
  return [join [lmap word $words { string map {{ } =} $word }] ,]
}

proc c_get_ports {side args} {
  set found {}
  foreach pattern [flat [lsearch -all -inline -not -glob $args -*]] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort [lmap name [dict keys $::ports] { if {![string match $glob $name]} continue; set name }]]
    if {![llength $matched]} { record $side unparsed "get_ports $pattern matches no port" }
    lappend found {*}[lmap name $matched { string cat port: $name }]
  }
  return $found
}
proc c_get_clocks {side args} { lmap name [flat [lsearch -all -inline -not -glob $args -*]] { string cat clock: $name } }
proc c_get_pins {side args} { lmap name [flat [lsearch -all -inline -not -glob $args -*]] { string cat pin: $name } }
proc c_get_lib_cells {side args} {
  lmap name [flat [lsearch -all -inline -not -glob $args -*]] { string cat libcell: [lindex [split $name /] end] }
}
proc c_all_inputs {side args} {
  lmap name [lsort [dict keys $::ports]] { if {[dict get $::ports $name] ne "input"} continue; string cat port: $name }
}
proc c_all_outputs {side args} {
  lmap name [lsort [dict keys $::ports]] { if {[dict get $::ports $name] ne "output"} continue; string cat port: $name }
}
proc c_all_clocks {side args} { lmap name $::clocks($side) { string cat clock: $name } }
proc c_current_design {side args} {}

# Options: a dict of the flags given, with the value of each in VALUED; the rest positional.
proc options {arguments valued} {
  set found {}
  set rest {}
  for {set k 0} {$k < [llength $arguments]} {incr k} {
    set word [lindex $arguments $k]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $valued} { dict set found $word [lindex $arguments [incr k]] } else { dict set found $word 1 }
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

proc c_create_clock {side args} {
  lassign [options $args {-name -period -waveform -comment}] given rest
  set name [dict get $given -name]
  lappend ::clocks($side) $name
  record $side clock $name [num [dict get $given -period]] [label $rest]
}
proc c_set_clock_uncertainty {side args} {
  lassign [options $args {}] given rest
  foreach kind {setup hold} {
    if {![dict exists $given -$kind]} continue
    foreach clock [names [lrange $rest 1 end]] { record $side uncertainty $kind $clock [num [lindex $rest 0]] }
  }
}
proc c_set_propagated_clock {side args} { foreach clock [names $args] { record $side propagated $clock } }
proc c_set_case_analysis {side value objects} { foreach port [names $objects] { record $side case $port $value } }
proc c_set_driving_cell {side args} {
  lassign [options $args {-lib_cell -pin -input_transition_rise -input_transition_fall -library}] given rest
  set rise [expr {[dict exists $given -input_transition_rise] ? [dict get $given -input_transition_rise] : 0}]
  set fall [expr {[dict exists $given -input_transition_fall] ? [dict get $given -input_transition_fall] : 0}]
  foreach port [names $rest] {
    record $side driving_cell $port [dict get $given -lib_cell] [dict get $given -pin] [num $rise] [num $fall]
  }
}
proc c_set_load {side args} {
  lassign [options $args {}] given rest
  foreach port [names [lindex $rest 1]] { record $side load $port [num [lindex $rest 0]] }
}
proc c_set_timing_derate {side args} {
  lassign [options $args {}] given rest
  set types [lmap type {cell_delay net_delay cell_check} { if {![dict exists $given -$type]} continue; set type }]
  if {![llength $types]} { set types {cell_delay net_delay} }
  set objects [expr {[llength $rest] > 1 ? [names [lindex $rest 1]] : "design"}]
  foreach edge {early late} {
    if {![dict exists $given -$edge]} continue
    foreach type $types { foreach object $objects { record $side derate $edge $type $object [num [lindex $rest 0]] } }
  }
}
proc port_delay {side kind arguments} {
  lassign [options $arguments {-clock -reference_pin -rise -fall}] given rest
  set sides [lmap minmax {max min} { if {![dict exists $given -$minmax]} continue; set minmax }]
  if {![llength $sides]} { set sides {max min} }
  if {[dict exists $given -clock_fall]} { record $side unparsed "$kind -clock_fall" }
  set from edge
  if {[dict exists $given -reference_pin]} {
    set from reference
    if {$side eq "view"} {
      record $side reference_pin [join [names [dict get $given -clock]]] [join [names [dict get $given -reference_pin]]]
    }
  }
  foreach port [names [lindex $rest 1]] {
    foreach minmax $sides {
      record $side $kind $port [names [dict get $given -clock]] $minmax [num [lindex $rest 0]] $from
    }
  }
}
proc c_set_input_delay {side args} { port_delay $side input_delay $args }
proc c_set_output_delay {side args} { port_delay $side output_delay $args }
proc ends {given} {
  set from [expr {[dict exists $given -from] ? [flat [dict get $given -from]] : "*"}]
  set to [expr {[dict exists $given -to] ? [flat [dict get $given -to]] : "*"}]
  return [list $from $to]
}
proc c_set_max_delay {side args} {
  lassign [options $args {-from -to -through -comment}] given rest
  lassign [ends $given] from to
  set ignore [expr {[dict exists $given -ignore_clock_latency] ? "ignore_latency" : "-"}]
  foreach a $from { foreach b $to { record $side max_delay [label $a] [label $b] [num [lindex $rest 0]] $ignore } }
}
proc c_set_false_path {side args} {
  lassign [options $args {-from -to -through -comment}] given rest
  lassign [ends $given] from to
  set kind [expr {[dict exists $given -hold] ? "hold" : [dict exists $given -setup] ? "setup" : "both"}]
  foreach a $from { foreach b $to { record $side false_path $kind [label $a] [label $b] } }
}

# The signoff procedures that flow/acq.sdc sources: a clock's mean arrival stands for a reference pin.
proc c_source {side file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    record $side unparsed "source $file"
    return
  }
  interp eval $::interp($side) {
    proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean_arrival:$clock }
    proc mean_clock_arrival {args} { error "mean_clock_arrival is not checked" }
  }
}

proc evaluate {side file} {
  set child [interp create]
  set ::interp($side) $child
  set ::clocks($side) {}
  $child eval { rename source real_source }
  foreach command [info procs c_*] {
    set name [string range $command 2 end]
    catch { $child eval [list rename $name {}] }
    $child alias $name $command $side
  }
  $child alias unknown apply {{side args} { record $side unparsed [string range [join $args { }] 0 200] }} $side
  if {$side eq "flow"} {
    $child eval [list set ::clock_tree_built 1]
  }
  if {[catch { $child eval [list real_source $file] } message]} {
    record $side unparsed "error: [string map {\n { }} $message]"
  }
  interp delete $child
}

unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(ACQ_MODE) $mode
evaluate flow $flow_sdc
evaluate view $view_sdc
puts "end"
