# ============================================================================
# clock_roots.tcl          Clock root muxes placed beside their clock ports
# ============================================================================

# Each domain's root mux (test_mode selects scan_clk) is pulled by global
# placement towards the scan pins, since scan_clk and test_mode reach every
# mux. In the partition's first tree the muxes sat 60 um from lnk_clk and
# 100 um from core_clk, and the functional clock crossed that distance twice.
# Here each mux is fixed in the row beside its functional clock port before
# global placement, on the first free sites inward from the port.
#
# CLOCK_ROOTS lists instance:port pairs.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_root_port_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# True when the box x0..x1 in the row overlaps a placed instance.
proc clock_root_overlaps {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

foreach pair $::env(CLOCK_ROOTS) {
  lassign [split $pair :] inst_name port_name
  set inst  [$block findInst $inst_name]
  set bterm [$block findBTerm $port_name]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 930 "Clock root $inst_name or port $port_name not found"
  }
  set center [clock_root_port_center $bterm]
  if {$center eq ""} {
    utl::error FLW 931 "Port $port_name has no pin shape"
  }
  lassign $center px py

  # The row nearest the port, and the free site nearest the port in it
  set best_row  NULL
  set best_dist 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $px, $px - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $py, $py - [$box yMax])}]
    if {$best_row eq "NULL" || $dx + $dy < $best_dist} {
      set best_row $row
      set best_dist [expr {$dx + $dy}]
    }
  }
  set row_box [$best_row getBBox]
  set site_w  [[$best_row getSite] getWidth]
  set width   [[$inst getMaster] getWidth]
  set row_x0  [$row_box xMin]
  set last    [expr {([$row_box xMax] - $row_x0 - $width) / $site_w}]
  set first   [expr {min($last, max(0, ($px - $row_x0 - $width / 2) / $site_w))}]
  set y0      [$row_box yMin]
  set y1      [$row_box yMax]
  set placed  0
  for {set n 0} {$n <= 2 * $last + 1 && !$placed} {incr n} {
    set site [expr {$n % 2 ? $first - ($n + 1) / 2 : $first + $n / 2}]
    if {$site < 0 || $site > $last} { continue }
    set x [expr {$row_x0 + $site * $site_w}]
    if {![clock_root_overlaps $block $x $y0 [expr {$x + $width}] $y1]} {
      $inst setOrient [$best_row getOrient]
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 932 "No free site for $inst_name beside $port_name"
  }
  utl::info FLW 933 [format "Clock root %s fixed at (%.3f, %.3f) beside %s at (%.3f, %.3f)" \
    $inst_name [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}] $port_name \
    [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
}
