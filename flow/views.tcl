# HAND-OFF VIEWS
# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
# VIEW_CORNER=SS, TT or FF writes that corner's SPEF and Liberty model (mode func); the SS session also writes the
# LEF abstract. VIEW_SDC=func or shift (with VIEW_CORNER=SS) writes that mode's SDC alone, on the SS session's
# SPEF, from flow/acq.sdc read as sign-off reads it. scripts/check_views.py checks them all against the routed
# design.
set corner $::env(VIEW_CORNER)
set sdc_mode [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : ""}]
set mode [expr {$sdc_mode eq "" ? "func" : $sdc_mode}]
if {$mode ni {func shift} || ($sdc_mode ne "" && $corner ne "SS")} {
  error "views.tcl: VIEW_SDC $sdc_mode at $corner; an SDC is written at SS only"
}
source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
design_settings
set ::clock_tree_built 1
# The SDC takes its mode from SIGNOFF_MODE before ACQ_MODE, so a SIGNOFF_MODE left in the environment goes.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(ACQ_MODE) $mode

# PARASITICS
# The timer uses an extraction only through SPEF, so it is read back, before the SDC asks for clock arrivals
# and again after it, as sign-off does. (Up to r16 it was not read, and the models had no wire delay.)
set spef $build/6_final_$corner.spef
if {$sdc_mode eq ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# SDC VIEW
# The SDC as sign-off reads it, so that its port delays count from the register pins sign-off chooses.
if {$sdc_mode ne ""} {
  read_sdc $::env(FLOW_DIR)/acq.sdc
  read_spef $spef
  write_sdc -no_timestamp $build/acq_$sdc_mode.sdc
  if {$sdc_mode eq "func"} {
    # acq.sdc is the func SDC under the name that flow/backend.mk knows.
    file copy -force $build/acq_func.sdc $build/acq.sdc
  }
  exit
}

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc of the model (the clock port's into every
# clock arc, 11 ps at SS in r16), and set_drive does not remove a driving cell. So the SDC's driving cells are
# held back here.
set held_drivers {}
rename ::sta::set_drive_cell_cmd ::sta::views_set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {args} { lappend ::held_drivers $args }
read_sdc $::env(FLOW_DIR)/acq.sdc
read_spef $spef
if {![llength $held_drivers]} {
  error "views.tcl: the SDC sets no driving cell"
}

# TIMING MODEL
write_timing_model -library_name acq_$corner -cell_name acq $build/acq_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  # Every layer the block uses is obstructed over the whole outline, so that the top level routes no signal
  # over the block: M1 to M7 carry the block's signals and M8 and M9 its grid. The pins stay as drawn.
  write_abstract_lef -bloat_occupied_layers $build/acq.lef
}
