# The Liberty files are sign-off's (corners.tcl), at the slow corner alone: before the tree the flow
# repairs and reports setup only, which binds at SS (r16: +29.9 ps at SS, +301 ps at TT).
set corners SS
source $::env(FLOW_DIR)/corners.tcl
set build $::env(BUILD_DIR)
read_db $build/3_global_place.odb
design_settings
read_sdc $::env(FLOW_DIR)/acq.sdc
# The flow leaves scan_en free. Its setup at the core period belongs to neither mode (held at 0 in func, a
# 10 ns period in shift), so setup repair leaves it out, as the later stages do. Timed, it showed -1.6 ns at
# every scan flop's SE pin and kept repair busy for minutes on paths that no mode has (r17).
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Ports switch through a buffer of their own, so the drivers and loads outside see a known cell.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# SLVT SHARE
# At most 32% of the cells may be SLVT. Where synthesis and repair leave more, the SLVT cells with the most
# slack go back to their LVT twins, and a second repair without Vt swaps mends what that costs.
set slvt_share 0.30
set slvt_margin 30.0
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
  }
  return $cells
}
set cells [logic_cells]
set candidates {}
foreach inst $cells {
  if {![regexp {^(.*)_SL$} [[$inst getMaster] getName] -> stem]} continue
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  lappend candidates [list $slack [$inst getName] ${stem}_L]
}
set excess [expr {[llength $candidates] - int($slvt_share * [llength $cells])}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$swapped >= $excess} break
  lassign $candidate slack name lvt
  if {$slack < $slvt_margin} break
  replace_cell [get_cells $name] [get_lib_cells */$lvt]
  incr swapped
}
if {$swapped} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
}
set slvt 0
set cells [logic_cells]
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "stage repair: %d SLVT cells back to LVT, SLVT %d of %d cells (%.1f%%)" $swapped $slvt \
  [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]

write_db $build/3_repair.odb
