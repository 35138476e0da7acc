set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
# The back-end stages repair and report the slow and the fast corner in one session, so each Liberty file is
# read for its corner. The SRAM views are typical only and serve both.
define_corners SS FF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

suppress_message STA 1212
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$part
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# DESIGN SETTINGS
proc design_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# SLACK BY CORNER
proc report_corners {stage} {
  foreach corner {SS FF} {
    puts [format "stage %s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
