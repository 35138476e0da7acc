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
# Rails on M1 and M2, then M5, M6 and M7 straps at the stock pitch down to them; signals share M5 to M7, so
# these stay as they were. M8 and M9 carry only power and are filled as densely as the rules allow, each as one
# add_pdn_stripe: pdngen drops a strap that comes closer than about 2.2 um to one of another add_pdn_stripe,
# so two sets cannot interleave at the 1 um spacing that the straps keep within a set.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# M9: 3.6 um straps every 5 um, VDD and VSS alternating (1.4 um apart, 72% of the layer). The pattern repeats
# every 10 um, five times between pad centres, with the VDD straps' centres 7.5 um left and 2.5 um right of each
# pad centre line and the VSS straps' 2.5 um left and 7.5 um right, so every 20 um pad covers two whole straps
# of each net. No strap crosses the core edge.
set m9_width 3.6
set m9_pitch 10.0
set m9_offset [expr {fmod($bump_offset - 7.5 - $core_x1 + $bump_pitch, $m9_pitch)}]
set m9_pairs [expr {int(([$core xMax] / double($dbu) - $core_x1 - $m9_offset - $m9_pitch / 2 - $m9_width / 2) / $m9_pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset -number_of_straps $m9_pairs -nets {VDD VSS}

# M8: 2 um straps (the layer's widest) 1 um apart, three of VSS for one of VDD (VSS, VDD, VSS, VSS every 12 um),
# centred in the core. The VSS bumps are one fewer and none is at a corner, so the corner macros draw their
# ground current from bumps 60 um away; VDD has a bump at every corner and needs only a sixth of the layer.
set m8_width 2.0
set m8_pitch 12.0
set m8_span [expr {4 * $m8_width + 3 * 1.0}]
set core_height [expr {[$core yMax] / double($dbu) - $core_y1}]
set m8_groups [expr {int(($core_height - $m8_span) / $m8_pitch) + 1}]
set m8_offset [expr {($core_height - ($m8_groups - 1) * $m8_pitch - $m8_span) / 2 + $m8_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch \
  -offset $m8_offset -number_of_straps $m8_groups -nets {VSS VDD VSS VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays between M6 and M7 and between M8 and M9 break the cut spacing of the rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The M5 straps cross the macros' M4 supply stripes and join them, a pair every 2.7 um (twice the core's
# density, over the macros only): the macro current rises through these straps and their vias to M6.
# The core grid keeps 1.8 um from a macro's top and bottom edges, inside the placement halo of 2 um. At 2 um
# the rail under the first row above a south macro (46.17 um, one hundredth of a micron past the halo) got no
# via between the macros' channels, and a clock buffer on that row drew its current 15 um along the rail:
# 2.48% of VDD drop against 2.4% (r21). The left and right edges keep 2 um, since rails run across them.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo {2.0 1.8 2.0 1.8}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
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
