# ============================================================================
# regions.tcl              Floorplan regions of the top level
# ============================================================================

# ---------------------------------------------------------------- margins (um)
set ::top_margin [dict create \
  west_strip      4.00 \
  port_channel    4.32 \
  leaf_channel   10.00 \
  spine          28.00 \
  halo            2.00 \
  south           4.32 \
  pin_edge        1.08 \
  row             0.27 \
]

proc top_master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 901 "Master $name is not loaded."
  }
  return [list [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]]]
}

proc top_round_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

# All coordinates are in um from the lower left of the die. Macro entries
# are lower-left origins before place_macro snaps them to the tracks.
proc top_regions { } {
  set m $::top_margin
  foreach key [dict keys $m] {
    set $key [dict get $m $key]
  }

  lassign [top_master_size dirchk_port] port_w port_h
  lassign [top_master_size fakeram_256x128] sram_w dir_h
  lassign [top_master_size fakeram7_128x64] pend_w pend_h
  lassign [top_master_size fakeram_256x64] log_w log_h

  # Columns from west to east
  set port_x $west_strip
  set port_x1 [expr { $port_x + $port_w }]
  set col_a_x [expr { $port_x1 + $leaf_channel }]
  set spine_x [expr { $col_a_x + $sram_w + $halo }]
  set spine_x1 [expr { $spine_x + $spine }]
  set col_b_x [expr { $spine_x1 + $halo }]
  set die_w [top_round_up [expr { $col_b_x + $sram_w }] 0.108]
  set col_b_x [expr { $die_w - $sram_w }]

  # Partition stack, u_port7 at the bottom
  set core_y $pin_edge
  set stack_y [expr { $core_y + $south }]
  set pitch [expr { $port_h + $port_channel }]
  set regions [dict create]
  for { set n 0 } { $n < 8 } { incr n } {
    dict set regions port $n [list $port_x [expr { $stack_y + (7 - $n) * $pitch }]]
  }
  set stack_y1 [expr { $stack_y + 8 * $port_h + 7 * $port_channel }]

  # Bank B sits beside partitions 2B and 2B+1. Column A holds the pending-E
  # SRAM above the directory SRAM, column B the second directory SRAM level
  # with the first.
  set group_h [expr { $dir_h + 2 * $halo + $pend_h }]
  for { set b 0 } { $b < 4 } { incr b } {
    set pair_y [lindex [dict get $regions port [expr { 2 * $b + 1 }]] 1]
    set pair_mid [expr { $pair_y + $port_h + $port_channel / 2.0 }]
    set dir_y [expr { $pair_mid - $group_h / 2.0 }]
    dict set regions dir $b 0 [list $col_a_x $dir_y]
    dict set regions dir $b 1 [list $col_b_x $dir_y]
    dict set regions pend $b [list $col_a_x [expr { $dir_y + $dir_h + 2 * $halo }]]
  }
  set log_y [expr { [lindex [dict get $regions dir 0 1] 1] + $dir_h + 2 * $halo }]
  dict set regions log [list $col_b_x $log_y]

  # The north strip reaches past the log's halo, so the log and the AHB
  # logic share it.
  set top_y [expr { max($stack_y1, $log_y + $log_h + $halo) }]
  set core_y1 [top_round_up [expr { $top_y - $core_y }] $row]
  set core_y1 [expr { $core_y + $core_y1 }]
  set die_h [expr { $core_y1 + $pin_edge }]

  # Verdict registers in the gap of column B between banks 1 and 2
  set gap_y [expr { [lindex [dict get $regions dir 2 1] 1] + $dir_h }]
  set gap_y1 [lindex [dict get $regions dir 1 1] 1]

  dict set regions die [lmap v [list 0 0 $die_w $die_h] { format %.3f $v }]
  dict set regions core [lmap v [list 0 $core_y $die_w $core_y1] { format %.3f $v }]
  dict set regions west_strip [list 0 $port_x]
  dict set regions partition_column [list $port_x $port_x1]
  dict set regions leaf_channel [list $port_x1 $col_a_x]
  dict set regions column_a [list $col_a_x [expr { $col_a_x + $sram_w }]]
  dict set regions spine [list $spine_x $spine_x1]
  dict set regions column_b [list $col_b_x $die_w]
  dict set regions stack [list $stack_y $stack_y1]
  dict set regions verdict_gap [list $gap_y $gap_y1]
  return $regions
}
