set platform_dir $::env(PLATFORM_DIR)

# CORNERS
# Sign-off times every mode at SS, TT and FF, one corner a session, so the back-end stages repair and report
# the same three corners in one session. A stage may name fewer before it sources this file (set corners SS).
if {![info exists corners]} {
  set corners {SS TT FF}
}

# LIBRARIES
# Each Liberty file is read for its corner. The SRAM views are typical only and serve every corner; the SDC
# derates them by 10%.
define_corners {*}$corners
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# CLOCK GATE VIEWS
# The kit's ICG cells pass the clock to GCLK only 'when' ENA or SE is 1, so OpenSTA sends no rising edge
# through a gate whose ENA or SE is held (shift mode holds SE at 1) and leaves its registers untimed. Sign-off
# times them: it reads copies of the SEQ files without that condition on GCLK's timing arcs (its
# liberty/ folder; the power arcs and the clock pin's pulse-width check keep theirs). The flow reads the same
# copies, written once into the build folder; they are byte for byte sign-off's.
proc gate_timing_copy {source} {
  set folder $::env(BUILD_DIR)/lib
  set target $folder/[file tail $source]
  if {[file exists $target] && [file mtime $target] >= [file mtime $source]} {
    return $target
  }
  file mkdir $folder
  set in [open $source r]
  set out [open $target.[pid] w]
  set pin ""
  set group ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*(\w+)\s*\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> word]} {
      set group $word
    }
    if {$pin eq "GCLK" && $group eq "timing" && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line -> indent]} {
      set line $indent
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $target.[pid] $target
  return $target
}

suppress_message STA 1212
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$part
    }
    read_liberty -corner $corner [gate_timing_copy $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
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

# CONSTRAINTS ON PARASITICS
# acq.sdc counts the port budgets from the register nearest the mean clock arrival (at_mean_arrival), which
# it picks from the arrivals that the timer holds when the SDC is read. Sign-off reads the SPEF, then the SDC,
# then the SPEF again. Read before any parasitics, the flow's SDC picked a register whose clock came 10 ps
# late at FF, which took 10 ps off every input's hold (r16, scan_in[6]). A stage therefore loads its
# parasitics first and calls this with the command that loads them, which runs again after the SDC, since
# the timer keeps the reduced nets that the SDC's arrivals made.
proc read_constraints {mode parasitics} {
  set ::clock_tree_built 1
  if {$mode eq "free"} {
    unset -nocomplain ::env(ACQ_MODE)
  } else {
    set ::env(ACQ_MODE) $mode
  }
  read_sdc $::env(FLOW_DIR)/acq.sdc
  uplevel #0 $parasitics
}

# SPEF PER CORNER
# One extraction serves every corner (the kit has one set of rules, as sign-off finds), read for each.
proc read_spef_corners {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# MODES
# Sign-off times the functional mode (scan_en held at 0) and the shift mode (scan_en at 1). The repair stages
# leave scan_en free, which times both modes' hold paths at once. For a report, hold_by_mode holds scan_en
# at each value in turn and frees it again. Hold checks do not depend on the period, so the shift mode's
# 10 ns period does not change them.
proc hold_by_mode {stage {restore free}} {
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner $::corners {
      puts [format "stage %s: %s %s hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {$restore ne "free"} {
    set_case_analysis [expr {$restore eq "shift" ? 1 : 0}] [get_ports scan_en]
  }
}

# SLACK BY CORNER
proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "stage %s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# HOLD REPAIR
# The kit's hold buffers HB1xp67 to HB4xp67 are characterized at SS, TT and FF, and the dont_use pattern *xp*
# bars them only because it also bars the weak logic cells. They are offered to the hold repair alone, where one
# of them can stand for a chain of BUFx2, and barred again for the setup repair that follows.
proc hold_repair {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  set_dont_use $delay_cells
}
