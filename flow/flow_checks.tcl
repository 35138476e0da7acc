source $::env(FLOW_DIR)/platform.tcl
set database $::env(CHECK_DB)
read_db $database
design_settings
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# read_sdc only warns about an object that matches nothing, so the warnings of this read are counted.
set sdc_log [file join [file dirname $database] flow_checks_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(FLOW_DIR)/acq.sdc
sta::redirect_file_end
set sdc_text [read [open $sdc_log]]
set unmatched [regexp -all -line {^(Warning|\[WARNING STA).*(not found|matches nothing|no match)} $sdc_text]
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing (see $sdc_log)"
}

set setup_log [file join [file dirname $database] flow_checks_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose
sta::redirect_file_end
set setup_text [read [open $setup_log]]
if {[regexp {There (is|are) (\d+) unconstrained endpoints?} $setup_text -> - count]} {
  lappend failures "$count unconstrained endpoints (see $setup_log)"
}
foreach {pattern name} {{unclocked register} unclocked {no clock} "without a clock" {combinational loop} loops
                        {multiple clock} "multiply clocked"} {
  if {[regexp -nocase $pattern $setup_text]} {
    lappend failures "check_setup reports $name (see $setup_log)"
  }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro [$inst getName] is turned ([$inst getOrient])"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      lappend failures "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros instead of 12"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not on a supply net of their kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "the $net grid is not in one piece: $message"
  }
}

# VERDICT
puts "flow checks of $database: [llength $macros] macros, $unmatched unmatched constraints, $open_supplies open supply pins"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAIL: $failure"
  }
  exit 1
}
puts "FLOW CHECKS PASS"
