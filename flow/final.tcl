source $::env(FLOW_DIR)/corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/5_eco_slew.odb
design_settings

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
# The SDC comes between two reads of the SPEF, as sign-off reads it (corners.tcl, read_constraints): the
# report is the functional mode's, scan_en held at 0, and hold is read in the shift mode too.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef_corners $build/6_final.spef
read_constraints func [list read_spef_corners $build/6_final.spef]
report_corners final
hold_by_mode final func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
