source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/3_repair.odb
design_settings
read_sdc $::env(FLOW_DIR)/acq.sdc

detailed_placement
optimize_mirroring
check_placement -verbose

# The buffers of placement and repair come without supply connections.
global_connect

write_db $build/3_place.odb
