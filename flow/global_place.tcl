source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/2_pdn.odb
design_settings
read_sdc $::env(FLOW_DIR)/acq.sdc
set density 0.6

# First a placement without the pins, then the pins by the cells' positions, then the timing-driven placement.
global_placement -skip_io -density $density
source $::env(FLOW_DIR)/pins.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $density

write_db $build/3_global_place.odb
