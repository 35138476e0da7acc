set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/acq/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/acq/3_place.odb"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set outline {239.76 159.84}
set utilization_ceiling 60.0
set halo 2.0
set signal_top M7
set supply_top_layers {M8 M9}
set sides {
  sum_* west res_* east cfg_* north clk north rst_n north reg_clk north reg_rst_n north scan_* south
}

# FLOORPLAN_DB, PLACED_DB and FLOW_DIR point the check at other databases or another flow.
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
foreach file [list $floorplan_db $placed_db $flow_dir/platform.tcl $flow_dir/floorplan.tcl] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc level {layer_name} {
  return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}

read_db $placed_db

# FLOOR PLAN
# Standard cells, scan flops among them, and macros over the core, before taps, the tree and repair.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at the floorplan %.2f%%" $utilization]
# The outline is fixed at RTL freeze, at 54% for the netlist of that time, so later changes raise the
# utilization. Above 60% the global placement density of 0.6 can no longer be met.
if {$utilization > $utilization_ceiling} {
  fail [format "utilization %.2f%% is above %.0f%%" $utilization $utilization_ceiling]
}
# The two flops of the reg_rst_n synchronizer are cleared by the pin, and the kit has no scan flop with an
# asynchronous clear, so they are the only flops left out of the chains.
set plain_flops 0
set reset_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {[string match DFFASRHQN* $master] && [string match u_port_rst_sync/* [$inst getName]]} {
    incr reset_flops
  } else {
    incr plain_flops
  }
}
puts "flops without a scan twin: $reset_flops of the reg_rst_n synchronizer, $plain_flops others"
if {$plain_flops} {
  fail "$plain_flops flops at the floorplan have no scan twin"
}
if {$reset_flops != 2} {
  fail "$reset_flops flops of the reg_rst_n synchronizer with an asynchronous clear, 2 expected"
}

# PLACED DESIGN
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "outline %.3f x %.3f um" $width $height]
if {abs($width / $height - 1.5) > 0.001} {
  fail [format "outline %.3f x %.3f um is not 3:2" $width $height]
}
if {abs($width - [lindex $outline 0]) > 0.001 || abs($height - [lindex $outline 1]) > 0.001} {
  fail [format "outline %.3f x %.3f um is not the one fixed at RTL freeze, %.2f x %.2f um" $width $height {*}$outline]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "$name is turned by 90 degrees ($orient)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
# Macros keep the halo between each other, and no standard cell enters a halo.
set halo_dbu [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] + $halo_dbu && [$b xMin] < [$a xMax] + $halo_dbu &&
        [$a yMin] < [$b yMax] + $halo_dbu && [$b yMin] < [$a yMax] + $halo_dbu} {
      fail "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap or break the ${halo} um keep-out"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$c xMax] &&
        [$c yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$c yMax]} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# PINS
set signal_level [level $signal_top]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[level $layer] > $signal_level && $layer ni $supply_top_layers} {
          fail "supply pin $name on $layer"
        }
      }
    }
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "$name has no edge in the plan"
    continue
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[level $layer] > $signal_level} {
        fail "$name is on $layer, above $signal_top"
      }
      set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                       [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$found ne $expected} {
        fail "$name is on the $found edge, not $expected"
      }
      if {$name eq "clk" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2) > 5.0} {
        fail "clk is not at the centre of the north edge"
      }
    }
  }
}

# ROUTING LAYERS
# The flow's own limits, and every wire already in the database.
set stream [open $flow_dir/platform.tcl]
set settings [read $stream]
close $stream
if {![regexp -line {^set signal_layers\s+(\w+)-(\w+)} $settings -> low high] ||
    ![regexp -line {^set clock_layers\s+(\w+)-(\w+)} $settings -> clock_low clock_high]} {
  fail "no signal_layers or clock_layers in $flow_dir/platform.tcl"
} else {
  foreach layer [list $high $clock_high] {
    if {[level $layer] > $signal_level} {
      fail "the flow routes signals up to $layer, above $signal_top"
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[level $layer] <= $signal_level} continue
      if {!$supply || $layer ni $supply_top_layers} {
        fail "[$net getName] has a wire on $layer"
        break
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > $signal_level} {
        fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced back from scan_out to scan_in over the SI pins, and each flop's clock back to its
# port, both through cells of one input and the clock pins of clock gates. SCAN_DB points at another
# scan database.
set scan_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/acq/3_scan.odb"}]
set scan_chains 16
proc scan_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $driver]
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* $master]} {
      set inputs [list [$driver findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return [list logic [$driver getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list logic [$driver getName]]
}

if {![file readable $scan_db]} {
  fail "missing $scan_db"
} else {
  set scan [odb::dbDatabase_create]
  odb::read_db $scan $scan_db
  set block [[$scan getChip] getBlock]
  set chain_of {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set chain_of $inst ""
    }
  }
  set reg_clk_chains 0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm scan_out\[$k\]]
    if {$port eq "NULL"} {
      fail "no port scan_out\[$k\]"
      continue
    }
    # Flops from the scan_out end.
    set chain {}
    set source [scan_source [$port getNet]]
    while {[lindex $source 0] eq "flop"} {
      set inst [lindex $source 1]
      if {[dict get $chain_of $inst] ne ""} {
        fail "[$inst getName] is reached again on chain $k, after chain [dict get $chain_of $inst]"
        break
      }
      dict set chain_of $inst $k
      lappend chain $inst
      set source [scan_source [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port scan_in\[$k\]]} {
      fail "chain $k begins at $source, not at scan_in\[$k\]"
    }
    if {![llength $chain]} {
      fail "chain $k holds no flop"
      continue
    }
    set last [[lindex $chain 0] getName]
    if {[string match *sync*/meta* $last]} {
      fail "chain $k ends on the synchronizer's first stage $last"
    }
    set clocks {}
    foreach inst $chain {
      lappend clocks [scan_source [[$inst findITerm CLK] getNet]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0 0] ne "port"} {
      fail "chain $k is clocked by [join $clocks {, }]"
    } elseif {[lindex $clocks 0 1] eq "reg_clk"} {
      incr reg_clk_chains
    }
    puts [format "scan chain %2d: %4d flops, clock %s" $k [llength $chain] \
      [expr {[llength $clocks] == 1 ? [lindex $clocks 0 1] : "mixed"}]]
  }
  if {$reg_clk_chains != 1} {
    fail "the reg_clk flops are on $reg_clk_chains chains, not one"
  }
  set unchained {}
  dict for {inst k} $chain_of {
    if {$k eq ""} {
      lappend unchained [$inst getName]
    }
  }
  if {[llength $unchained]} {
    fail "[llength $unchained] scan flops on no chain, among them [join [lrange $unchained 0 4] {, }]"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
