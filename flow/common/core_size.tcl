# ============================================================================
# core_size.tcl            Die and core from the synthesized cell area
# ============================================================================

# The scan swap after the floorplan enlarges every flop, so the core is sized
# for the netlist as it will enter placement, with its flops already scan
# flops. The result goes to DIE_AREA and CORE_AREA, which floorplan.tcl reads.

set db          [ord::get_db]
set block       [ord::get_db_block]
set microns     [expr {double([$block getDbUnitsPerMicron])}]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)

proc master_area {master microns} {
  return [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
}

# ---------------------------------------------------------------- cell area
set cell_area 0.0
set scan_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master $microns]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan flop for [$master getName]"
    }
    set scan_area [expr {$scan_area + [master_area $scan_master $microns] - $area}]
    incr flops
  }
}

# ---------------------------------------------------------------- outline
# The die, not the core, keeps the aspect ratio, because the top stacks
# partitions by their outlines. With core width w - 2m and height h - 2m,
# the core area A fixes h by aspect * h^2 - 2m(aspect + 1) h + 4m^2 - A = 0.
set site "NULL"
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / $microns}]
set site_width [expr {[$site getWidth] / $microns}]
set core_need  [expr {($cell_area + $scan_area) / $utilization}]

set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_need}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width  [expr {$aspect * $die_height}]

# A frozen outline replaces the derived one, and the utilization follows.
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
}

set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width  [expr {ceil(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 902 [format "cells %.1f um2, scan swap of %d flops adds %.1f um2" \
                     $cell_area $flops $scan_area]
utl::info FLW 903 [format "core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
                     $core_width $core_height \
                     [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}] \
                     $die_width $die_height]
