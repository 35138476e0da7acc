# The Liberty files are sign-off's (corners.tcl), at the slow corner alone: before the tree the flow
# repairs and reports setup only, which binds at SS (r16: +29.9 ps at SS, +301 ps at TT).
set corners SS
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/3_place.odb
design_settings
read_sdc $::env(FLOW_DIR)/acq.sdc
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} \
  -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

# WORST PATHS BY UNIT
# The unit is the instance path of the startpoint's and the endpoint's cell, at most two levels deep.
proc unit_of {pin} {
  set parts [lrange [split [get_full_name $pin] /] 0 end-1]
  if {![llength $parts]} {
    return "(port)"
  }
  if {[llength $parts] == 1} {
    return "(top)"
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] /]
}
set units {}
set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [$path slack]
  if {[dict exists $units $key]} {
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set units $key [list 1 $slack]
  }
}

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $reports/place_timing.txt w]
puts $summary "mode func, corner SS, placement parasitics"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
puts $summary "\nfailing endpoints by unit (of the worst 500)"
puts $summary [format "%-60s %6s %10s" "startpoint unit -> endpoint unit" paths "worst ps"]
foreach key [lsort -command {apply {{a b} {
  upvar units units
  expr {[lindex [dict get $units $a] 1] < [lindex [dict get $units $b] 1] ? -1 : 1}
}}} [dict keys $units]] {
  lassign [dict get $units $key] count worst
  puts $summary [format "%-60s %6d %10.1f" $key $count [sta::time_sta_ui $worst]]
}
close $summary
puts [exec cat $reports/place_timing.txt]
