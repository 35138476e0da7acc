source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/4_cts.odb
design_settings
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# M8 and M9 carry only power. M2 and M3 lose a part of their tracks to the pins and the rails' vias, so they
# get a larger adjustment than the layers above.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# CONSTRAINTS ON THE GLOBAL ROUTES
# Read as sign-off reads them (corners.tcl). The flow leaves scan_en free so that shift paths get hold repair.
# Its setup at the core period belongs to neither mode (held at 0 in func, a 10 ns period in shift), so setup
# repair leaves it out.
estimate_parasitics -global_routing
read_constraints free {estimate_parasitics -global_routing}
set_false_path -setup -from [get_ports scan_en]

# REPAIR ON GLOBAL ROUTES
# SLEW MARGIN: extraction moved slews up by a few percent from the global-route estimates (r20: one scan input
# at 333 ps against 320 at SS). Slew and capacitance are repaired with 15% to spare.
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
legalize_clock route
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 5
# HOLD MARGINS
# From global routes to extraction r25 measured a hold loss of at most 12.1 ps at FF on every endpoint but the
# scan hops between two clock branches, which lost up to 18.8 ps. Each margin is its class's loss plus the
# 5 ps that sign-off is to keep: 17 ps, and 24 ps on hops between branches. Those get the difference as hold
# uncertainty on their capture clock pins for this repair only, since a pin's uncertainty replaces the clock's
# 8 ps.
set hold_margin 17
set branch_hop_margin 24
set branch_hops [branch_hop_clock_pins]
if {[llength $branch_hops]} {
  set_clock_uncertainty -hold [expr {8 + $branch_hop_margin - $hold_margin}] $branch_hops
}
puts "stage route: [llength $branch_hops] scan hops between clock branches, hold margin $branch_hop_margin ps"
hold_repair $hold_margin
if {[llength $branch_hops]} {
  unset_clock_uncertainty -hold $branch_hops
}
# Hold buffers land on some paths that were just met, so setup is repaired once more, keeping them.
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
global_route -start_incremental
legalize_clock route
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# CLOCK LEAVES ON THE GLOBAL ROUTES
# The tree stage sizes the leaf drivers on placement estimates. In r21 the ACS array's leaves read up to
# 53.5 ps at TT there and 66.9 ps extracted, against sign-off's 60, so every leaf is judged again on its global
# route, which carries the detours through the crowded ACS region. The 50 ps target leaves 10 ps for the step
# to extracted wires.
set leaf_slew_target 50.0
stronger_leaves route $leaf_slew_target 3 {
  global_route -start_incremental
  legalize_clock route
  global_route -end_incremental
  estimate_parasitics -global_routing
}
foreach entry [lrange [leaf_slews] 0 9] {
  puts [format "stage route: leaf %-40s %5.1f ps at TT" [[lindex $entry 0] getName] [lindex $entry 1]]
}
report_corners route

# FILL
# Every gap in the rows is filled before detailed routing, decaps first, and the taps stay where they are.
# A gap takes fill of its neighbours' threshold voltage, so every flavour is offered.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/5_1_global_route.odb

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the antenna check runs without a repair.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_db $build/5_route.odb
