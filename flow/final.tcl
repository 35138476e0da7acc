source $::env(FLOW_DIR)/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_eco.odb
design_settings
set ::clock_tree_built 1
# The report below is the functional mode's, with scan_en held at 0.
set ::env(ACQ_MODE) func
read_sdc $::env(FLOW_DIR)/acq.sdc

# SUPPLIES
global_connect
check_placement -verbose

# VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
# The views are written first, because extraction drops the router's patches.
# They are written to SPEF and read back for each corner, as sign-off times the design. Annotated straight
# from the extraction, the r12 routing read -49.2 ps of hold slack at SS, against +8.4 ps read back (runs,
# r13).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
