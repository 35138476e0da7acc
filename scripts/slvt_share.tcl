proc fail {message} {
  puts "SLVT FAIL: $message"
  exit 1
}

# DATABASE
# ACQ_DB names the database, unless openroad was started with -db.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(ACQ_DB)]} {
    fail "no database: set ACQ_DB or give openroad -db"
  }
  if {![file readable $::env(ACQ_DB)]} {
    fail "missing $::env(ACQ_DB)"
  }
  if {[catch {read_db $::env(ACQ_DB)} message]} {
    fail "could not read $::env(ACQ_DB): $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "the database holds no block"
}

# COUNT BY THRESHOLD VOLTAGE
# Fill and decap (LEF class CORE SPACER), taps and end caps are left out, and so are the macros.
# Tie cells count.
array set count {R 0 L 0 SL 0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] && ![string match ENDCAP* $type]} continue
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    fail "standard cell [$inst getName] has master [$master getName] of no known threshold voltage"
  }
  incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  fail "no standard cells in [$block getName]"
}

# REPORT
set share [expr {100.0 * $count(SL) / $total}]
puts [format "%-6s %8s %8s" vt cells share]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts [format "%-6s %8d %7.2f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "left out: $left_out fill, decap, tap and end cap cells"

# SLVT_LIMIT_PCT replaces the limit, for a run that must fail.
set limit_pct 32.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(SLVT_LIMIT_PCT)
}
if {$share > $limit_pct} {
  fail [format "SLVT share %.2f%% is above %.1f%%" $share $limit_pct]
}
puts [format "SLVT PASS: share %.2f%%, limit %.1f%%" $share $limit_pct]
