#!/usr/bin/env tclsh
set stream [open [lindex $argv 0]]
set text [read $stream]
close $stream
set start [string first "=== design hierarchy ===" $text]
if {$start < 0} {
  puts stderr "no hierarchy table in [lindex $argv 0]"
  exit 1
}
set large 1000                         ;# parts of a unit listed on their own

# The table lists each instance with its own cells and its children two spaces further in, so every line is
# added to the unit directly under the top, and to the part of it one level further down.
set lines [lrange [split [string range $text $start end] \n] 1 end]
set top {}
set units {}
set parts {}
set unit ""
set part ""
foreach line $lines {
  if {![regexp {^\s*(\d+)\s+([\d.E+-]+) ( *)(\S+)$} $line -> count area indent name]} {
    if {$top ne "" && [string trim $line] eq ""} break
    continue
  }
  if {$top eq ""} {
    set top $count
    continue
  }
  set module [lindex [split $name \$] 0]
  set depth [expr {[string length $indent] / 2}]
  if {$depth == 0} {
    set unit $module
    set part ""
    dict lappend instances $unit $name
  } elseif {$depth == 1} {
    set part $module
  }
  dict incr units $unit $count
  if {$part ne ""} {
    dict incr parts "$unit $part" $count
  }
}
if {$top eq "" || ![dict size $units]} {
  puts stderr "no hierarchy found in [lindex $argv 0]"
  exit 1
}

puts [format "%-30s %9s %9s" unit instances cells]
set inside 0
foreach unit [lsort [dict keys $units]] {
  set cells [dict get $units $unit]
  incr inside $cells
  puts [format "%-30s %9d %9d" $unit [llength [dict get $instances $unit]] $cells]
  foreach key [lsort [dict keys $parts "$unit *"]] {
    if {[dict get $parts $key] >= $large} {
      puts [format "  %-28s %9s %9d" [lindex $key 1] "" [dict get $parts $key]]
    }
  }
}
puts [format "%-30s %9s %9d" "top level glue" "" [expr {$top - $inside}]]
puts [format "%-30s %9s %9d" total "" $top]
