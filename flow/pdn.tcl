source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
design_settings
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]

# BUMPS
# VDD and VSS bumps alternate on a 50 um grid from (25, 25), VDD where i + j is even. Each is a 20 um pad.
set bump_pitch 50.0
set bump_offset 25.0
set pad_size 20.0

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then M5, M6 and M7 straps at the stock pitch down to them. M8 and M9 carry only power:
# under every row and column of pads the straps of both nets are at their widest and alternate, so each pad
# covers straps of its own net, and narrower straps run between. The pattern repeats with the bumps, so the
# ACS region in the middle gets the same pitch as the rest.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# pdngen drops a strap that comes closer than about 2.2 um to one of another add_pdn_stripe, so the sets
# below keep 2.4 um between them.
set strap_sets {
  M9 core_x1 3.6 1.0 {-9.8 0.8}
  M9 core_x1 1.6 1.0 {11.4 18.6 25.8 33.0}
  M8 core_y1 2.0 1.0 {-9.9 -2.5 4.9}
  M8 core_y1 1.2 1.0 {12.3 19.6 27.0 34.3}
}
foreach {layer origin strap_width spacing edges} $strap_sets {
  # Each pair of straps starts at its edge from the pad centre line, every 50 um; pdngen takes the
  # offset of the first strap's centre from the core edge.
  foreach edge $edges {
    set offset [expr {fmod($bump_offset + $edge + $strap_width / 2.0 - [set $origin] + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $bump_pitch \
      -offset $offset -nets {VDD VSS}
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays between M6 and M7 and between M8 and M9 break the cut spacing of the rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The M5 straps cross the macros' M4 supply stripes and join them.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# PAD PINS
# The supply pins are the pads' footprints on their own net's M9 straps, so the pads are the only feed points.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set pads 0
  for {set i 0} {$bump_offset + $i * $bump_pitch < $width} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch < $height} {incr j} {
      if {(($i + $j) % 2 == 0) != ($net_name eq "VDD")} continue
      set x [expr {$bump_offset + $i * $bump_pitch}]
      set y [expr {$bump_offset + $j * $bump_pitch}]
      set pad [list [expr {max(0, round(($x - $pad_size / 2) * $dbu))}] [expr {max(0, round(($y - $pad_size / 2) * $dbu))}] \
        [expr {min([$die xMax], round(($x + $pad_size / 2) * $dbu))}] [expr {min([$die yMax], round(($y + $pad_size / 2) * $dbu))}]]
      set pin [odb::dbBPin_create $port]
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} continue
          set x1 [expr {max([$box xMin], [lindex $pad 0])}]
          set y1 [expr {max([$box yMin], [lindex $pad 1])}]
          set x2 [expr {min([$box xMax], [lindex $pad 2])}]
          set y2 [expr {min([$box yMax], [lindex $pad 3])}]
          if {$x1 < $x2 && $y1 < $y2} {
            odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
          }
        }
      }
      if {[llength [$pin getBoxes]] == 0} {
        error "the $net_name pad at ($x, $y) covers no M9 strap of its net"
      }
      $pin setPlacementStatus FIRM
      incr pads
    }
  }
  puts "$net_name pads: $pads"
}

write_db $build/2_pdn.odb
