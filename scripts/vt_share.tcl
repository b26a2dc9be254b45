# ============================================================================
# vt_share.tcl             Threshold flavor shares of one level's cells
# ============================================================================

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set design [$block getName]

# The instrument's leakage budget, percent of the level's cells
set slvt_limit 28.0

# ---------------------------------------------------------------- count
# ASAP7 masters end in _SL, _L or _R. Taps, fillers and decaps are
# physical cells and stay out of the count.
set counts {SLVT 0 LVT 0 RVT 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_SL$}  { dict incr counts SLVT }
    {_L$}   { dict incr counts LVT }
    {_R$}   { dict incr counts RVT }
    default { dict incr counts other }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "note: $design has no standard cells"
  puts "CHECK vt_slvt_share_pct - <=$slvt_limit FAIL"
  exit 1
}

# ---------------------------------------------------------------- result
dict for {flavor count} $counts {
  puts [format "note: %-5s %7d cells %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
if {[dict get $counts other]} {
  puts "note: cells of no known flavor make the count unreliable"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set pass [expr {$share <= $slvt_limit && ![dict get $counts other]}]
puts [format "CHECK vt_slvt_share_pct %.2f <=%.1f %s" $share $slvt_limit [expr {$pass ? "PASS" : "FAIL"}]]
exit [expr {$pass ? 0 : 1}]
