source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_route.odb
design_settings
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE
# A metal-free change: nets are renamed, nothing is placed or routed.

# NAMES
# Verilog has one name space for a module's nets and instances, and the tree stage named each trunk and macro
# clock buffer's output net after the buffer, so a netlist written from the database could not be read and
# sign-off found no parasitics on those nets. Such nets take the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "stage eco: $renamed nets renamed that shared an instance's name"
write_db $build/5_eco_names.odb

# CLOCK BRANCHES
# The arrival at every register clock pin of each branch below the trunk (the tap and each clock gate), late,
# at the slow corner, on the extracted routing written to SPEF and read back for each corner as sign-off
# does. A report only: the tree stage balanced the branches on placement estimates, and this shows how far
# apart they came once routed.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|CKINV|INV)} [$master getName]]
}

# Every net below a branch's root, through buffers, belongs to the branch. The roots are the tap and the
# output of each clock gate.
proc mark_branches {} {
  array unset ::branch_of
  set block [ord::get_db_block]
  set roots [list [[[$block findInst clk_trunk_tap] findITerm Y] getNet] clk_trunk_tap]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet] [$inst getName]
    }
  }
  foreach {net branch} $roots {
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set ::branch_of([$net getName]) $branch
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
}

# Late arrivals at the slow corner at every register clock pin of each branch: a dict of branch to a list of
# {pin arrival}.
proc branch_arrivals {} {
  mark_branches
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![info exists ::branch_of([$net getName])]} continue
    dict lappend arrivals $::branch_of([$net getName]) \
      [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc report_branches {stage} {
  set middles {}
  set all {}
  dict for {branch pins} [branch_arrivals] {
    set late [lmap entry $pins {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    dict set middles $branch [expr {($low + $high) / 2.0}]
    lappend all {*}$late
    puts [format "stage %s: branch %-42s %5d pins, %6.1f to %6.1f ps, middle %6.1f" $stage $branch \
      [llength $late] $low $high [expr {($low + $high) / 2.0}]]
  }
  puts [format "stage %s: all branches %6.1f to %6.1f ps, %.1f ps apart" $stage \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  return $middles
}

# Extraction, written to SPEF and read back for each corner, as sign-off times the design: SPEF, the SDC of
# the functional mode (scan_en held at 0), SPEF again, so that the port budgets count from the register
# nearest the mean arrival on these wires (corners.tcl, read_constraints). Hold is then read in both modes.
proc extract {stage} {
  global build
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco.spef
  read_spef_corners $build/eco.spef
  read_constraints func [list read_spef_corners $build/eco.spef]
  report_corners $stage
  hold_by_mode $stage func
}

extract eco
report_branches eco

# CLOCK LEAVES ON THE EXTRACTED ROUTING
# Every leaf whose worst clock pin reads more than 55 ps at TT here is listed for the clock ECO (eco_clock.tcl),
# which gives its driver the next stronger cell on the routed database. Sign-off allows 60 ps and extracts the
# same routing with the same rules, and 5 ps is left for the difference between the two readings.
set eco_slew_target 55.0
set listed 0
set out [open $reports/eco_leaves.txt w]
foreach entry [leaf_slews] {
  lassign $entry net worst
  if {$worst <= $eco_slew_target} break
  set driver [$net getFirstOutput]
  set name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  puts $out [list [$net getName] $name [format %.1f $worst]]
  puts [format "stage eco: leaf %s reads %.1f ps at TT, listed for the clock ECO" [$net getName] $worst]
  incr listed
}
close $out
puts "stage eco: $listed clock leaves over $eco_slew_target ps at TT"

