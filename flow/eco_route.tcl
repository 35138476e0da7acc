source $::env(FLOW_DIR)/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_eco_grt.odb
design_settings
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/acq.sdc
set_false_path -setup -from [get_ports scan_en]

# DETAILED ROUTE OF THE ECO
# The guides of the ECO stage's global routes are read from the database; unchanged nets keep their wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log \
  -droute_end_iter 64 -verbose 1

# FILL
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.txt
write_db $build/5_eco.odb

# TIMING ON EXTRACTED PARASITICS
# Written to SPEF and read back for each corner, as sign-off times the design.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/eco.spef
}
report_corners eco_route
