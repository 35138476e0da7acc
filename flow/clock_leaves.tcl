# CLOCK NETWORK
# What a clock net drives: a buffer or inverter passes the clock on, a gate passes it from CLK to GCLK, and
# anything else is a sink.
proc clock_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sink
  }
  set name [$master getName]
  if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
    return buffer
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return sink
}
# Every clock net with its sink pins (registers and macros): a dict of net to sink iterms.
proc clock_leaves {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set leaves [dict create]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [clock_kind $inst] {
        buffer {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
        gate {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
              lappend pending $output
            }
          }
        }
        default {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $sinks]} {
      dict set leaves $net $sinks
    }
  }
  return $leaves
}

proc tt_slew {pin} {
  sta::redirect_string_begin
  report_slews -corner TT $pin
  set text [sta::redirect_string_end]
  if {[regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
    return $late
  }
  return 0.0
}

# STRONGER LEAF DRIVERS
# A leaf whose worst clock pin sees more than target ps of slew at TT gets the next stronger driver, for up to
# the given rounds; refresh legalizes the changed cells and estimates the parasitics again. A leaf that is
# still over the target with the strongest driver, or with a gate or port as its driver, is reported.
set stronger_masters {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
proc leaf_slews {} {
  set slews {}
  dict for {net sinks} [clock_leaves] {
    set worst 0.0
    foreach iterm $sinks {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [tt_slew $pin])}]
    }
    lappend slews [list $net $worst]
  }
  return [lsort -real -decreasing -index 1 $slews]
}
proc stronger_leaves {stage target rounds refresh} {
  set upsized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set slews [leaf_slews]
    foreach entry $slews {
      lassign $entry net worst
      if {$worst <= $target} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [clock_kind [$driver getInst]] ne "buffer"} {
        puts [format "stage %s: leaf %s reads %.1f ps at TT and has no buffer to size" $stage [$net getName] $worst]
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set at [lsearch -exact $::stronger_masters $master]
      set next $master
      while {$next eq $master && $at >= 0 && $at < [llength $::stronger_masters] - 1} {
        incr at
        set next [lindex $::stronger_masters $at]
      }
      if {$next eq $master} {
        puts [format "stage %s: leaf %s reads %.1f ps at TT with %s, which is not sized further" $stage \
          [$net getName] $worst $master]
        continue
      }
      puts [format "stage %s: leaf %s reads %.1f ps at TT, %s to %s" $stage [$net getName] $worst $master $next]
      # Every corner has its own copy of the cell; the first names the master.
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
      incr upsized
      incr changed
    }
    puts [format "stage %s: leaf round %d, worst clock pin slew %.1f ps at TT, %d drivers stronger" $stage $round \
      [lindex $slews 0 1] $changed]
    if {!$changed} break
    uplevel #0 $refresh
  }
  return $upsized
}

# CLOCK BUFFERS IN THE ACS REGION
# The legalizer keeps every cell outside a group's region out of it, so the tree's leaf buffers of the ACS
# array and the delay buffers at its registers were legalized outside its 60 x 40 um region, 8 to 21 um from
# their sinks (r21 at the tree stage), and those leaves read up to 66.9 ps of clock slew extracted. Leaf
# drivers and single-register delay buffers whose loads are mostly ACS cells now join the group and move to
# their loads' centre before each legalization.
proc clock_buffers_into_acs {} {
  set block [ord::get_db_block]
  set group [$block findGroup acs]
  if {$group eq "NULL"} {
    error "no ACS group in the database"
  }
  set candidates {}
  dict for {net sinks} [clock_leaves] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [clock_kind [$driver getInst]] eq "buffer"} {
      lappend candidates [$driver getInst]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clk_delay_* [$inst getName]]} {
      lappend candidates $inst
    }
  }
  set joined 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach inst $candidates {
      if {[$inst getGroup] ne "NULL"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set loads 0
      set inside 0
      set x 0
      set y 0
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        set load_group [[$iterm getInst] getGroup]
        if {$load_group ne "NULL" && [$load_group getName] eq "acs"} {
          incr inside
        }
      }
      if {$loads == 0 || 2 * $inside <= $loads} continue
      $group addInst $inst
      $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
      incr joined
      incr changed
    }
    if {!$changed} break
  }
  return $joined
}

# Legalization after the tree's buffers change, with the ACS array's clock buffers inside its region.
proc legalize_clock {stage} {
  set joined [clock_buffers_into_acs]
  if {$joined} {
    puts "stage $stage: $joined clock buffers join the ACS region"
  }
  detailed_placement
}

# SCAN HOPS BETWEEN CLOCK BRANCHES
# A branch is the tree below one clock gate, or the rest of a clock below the trunk. The capture register's
# clock pin of every scan hop (QN to SI through buffers) whose two registers lie on different branches.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    switch [clock_kind $cell] {
      gate {
        return [$cell getName]
      }
      buffer {
        if {[string match clk_trunk_* [$cell getName]]} {
          return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
      }
      default {
        error "[$inst getName] is clocked through [$cell getName]"
      }
    }
  }
}

proc branch_hop_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[string match SDF* [[$cell getMaster] getName]]} {
        if {[clock_branch $cell] ne [clock_branch $inst]} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
        break
      }
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
      set net [[$cell findITerm A] getNet]
    }
  }
  return $pins
}
