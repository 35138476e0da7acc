set platform_dir $::env(PLATFORM_DIR)
if {![info exists corner]} {
  set corner SS
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

suppress_message STA 1212
# The standard cells come first, so that commands and reports are in ps and fF.
foreach vt {LVT SLVT RVT} {
  foreach part {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $part]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry power only. Stages that route pass these to set_routing_layers.
set signal_layers M2-M7
set clock_layers M4-M7

# DESIGN SETTINGS
# Cell use and wire RC need a linked design, so each stage calls this once the design is read.
proc design_settings {} {
  # DFFHQx4 has no scan twin, and the plain flops are all swapped for scan flops at the floorplan.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}
  source $::env(PLATFORM_DIR)/setRC.tcl
}
