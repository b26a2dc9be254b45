# ============================================================================
# hold_share.tcl           Hold buffers' share of one level's cell area
# ============================================================================

read_db $::env(CHECK_ODB)
set block   [ord::get_db_block]
set design  [$block getName]
set microns [$block getDbUnitsPerMicron]

# Limits, percent of the level's cell area
set limits {dirchk_port 8.0 dirchk_top 10.0}
if {![dict exists $limits $design]} {
  puts "note: no hold buffer limit for design $design"
  puts "CHECK hold_share_pct - - FAIL"
  exit 1
}
set limit [dict get $limits $design]

# ---------------------------------------------------------------- count
# repair_timing -hold names its buffers hold<N>, and later resizing keeps
# the name. The kit's delay cells (HB*) serve only hold fixes, so they count
# under any name.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set tree_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  set cell_area [expr {$cell_area + $area}]

  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf] || [regexp {^HB[0-9]} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match clkbuf_* $leaf]} {
    incr tree_buffers
  }
}

if {$cell_area <= 0.0} {
  puts "note: $design has no standard cells"
  puts "CHECK hold_share_pct - <$limit FAIL"
  exit 1
}

# ---------------------------------------------------------------- result
if {!$tree_buffers} {
  puts "note: $design has no clock tree buffers, so hold repair has not run yet"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set status [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "note: %s has %d hold buffers, %.2f of %.2f um2" $design $hold_count $hold_area $cell_area]
puts [format "CHECK hold_share_pct %.2f <%.1f %s" $share $limit $status]
exit [expr {$status eq "PASS" ? 0 : 1}]
