# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
design_settings
set ::clock_tree_built 1
set ::env(ACQ_MODE) func
read_sdc $::env(FLOW_DIR)/acq.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final_$corner.spef

# ABSTRACT AND CONSTRAINTS
if {$corner eq "SS"} {
  write_abstract_lef $build/acq.lef
  write_sdc $build/acq.sdc
}

# TIMING MODEL
# The SDC's driving cell would be counted into every arc of the model, so the inputs are driven ideally here.
set_drive 0 [all_inputs]
write_timing_model -library_name acq_$corner -cell_name acq $build/acq_$corner.lib
