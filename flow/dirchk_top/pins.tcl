# ============================================================================
# pins.tcl                 Top-level pin placement by edge
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set regions [top_regions]
set block [ord::get_db_block]
lassign [dict get $regions die] die_x0 die_y0 die_x1 die_y1

# place_pin takes the centre of the pin shape, which reaches 0.24 um in
set pin_depth 0.240
set west_x [expr { $die_x0 + $pin_depth / 2 }]
set east_x [expr { $die_x1 - $pin_depth / 2 }]
set north_y [expr { $die_y1 - $pin_depth / 2 }]
set south_y [expr { $die_y0 + $pin_depth / 2 }]

proc top_port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Nearest track of a layer, along x for a vertical layer and y otherwise
proc top_on_track { layer_name value } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [ord::microns_to_dbu $value]
  set track [expr { round(double($dbu - $origin) / $step) }]
  return [ord::dbu_to_microns [expr { $origin + $track * $step }]]
}

# Spread pins on tracks from a centre at a fixed pitch, in the order given.
# The row of pins must fit between low and high.
proc top_spread { names centre pitch layer_name low high } {
  set first [expr { $centre - $pitch * ([llength $names] - 1) / 2.0 }]
  set last [expr { $first + $pitch * ([llength $names] - 1) }]
  if { $first < $low || $last > $high } {
    utl::error FLW 908 [format "%d pins from %.3f to %.3f leave the edge (%.3f to %.3f)." \
      [llength $names] $first $last $low $high]
  }
  set spots {}
  for { set i 0 } { $i < [llength $names] } { incr i } {
    lappend spots [top_on_track $layer_name [expr { $first + $i * $pitch }]]
  }
  return $spots
}

# ---------------------------------------------------------------- west, links
# Each link pin sits level with its partition pin, so the net crosses the
# west strip on one M4 track through its input buffer.
set link_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "dirchk_port" } {
    continue
  }
  if { ![regexp {^u_port(\d)$} [$inst getName] -> n] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    switch -regexp -matchvar parts -- $pin {
      {^lnk_clk$} { set port lnk_clk$n }
      {^lnk_rst_n$} { set port lnk_rst_n$n }
      {^(m2s|s2m)_(.*)$} { set port lnk${n}_[lindex $parts 1]_[lindex $parts 2] }
      default { continue }
    }
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    place_pin -pin_name $port -layer M4 -location [list $west_x $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    incr link_pins
  }
}

# ---------------------------------------------------------------- east, verdicts and clocks
# The verdict output registers sit in the column B gap between banks 1 and 2.
# core_clk enters in the middle of them, level with the centre of the core
# tree. From the north edge the first routed top spent 105 ps on the trunk
# down to that centre, and the tree builder moved the root mux there.
# fab_clk enters beside it. With fab_clk on the north edge, scan_clk reached
# the fab_clk root mux 185 ps after the core_clk one, and in shift mode every
# core-to-fab path of the third routed top missed hold by up to 155 ps.
lassign [dict get $regions verdict_gap] gap_y0 gap_y1
set verdicts [concat vrd_valid [top_port_names vrd_link*] [top_port_names vrd_kind*] \
  [top_port_names vrd_class*] [top_port_names vrd_other*] [top_port_names vrd_flags*] \
  [top_port_names vrd_index*] [top_port_names vrd_ts*]]
set middle [expr { [llength $verdicts] / 2 }]
set verdicts [linsert $verdicts $middle core_clk fab_clk]
foreach port $verdicts y [top_spread $verdicts [expr { ($gap_y0 + $gap_y1) / 2.0 }] 0.384 M4 $gap_y0 $gap_y1] {
  place_pin -pin_name $port -layer M4 -location [list $east_x $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

# ---------------------------------------------------------------- north, clocks and AHB
# The resets sit in the middle of the spine. AHB inputs lie to the west of
# them and outputs to the east, over the slave at the north end of the spine.
lassign [dict get $regions spine] spine_x0 spine_x1
set spine_mid [expr { ($spine_x0 + $spine_x1) / 2.0 }]
set ahb_inputs {}
set ahb_outputs {}
foreach port [top_port_names ahb_*] {
  if { [[$block findBTerm $port] getIoType] == "OUTPUT" } {
    lappend ahb_outputs $port
  } else {
    lappend ahb_inputs $port
  }
}
set north [concat $ahb_inputs {core_rst_n fab_rst_n} $ahb_outputs]
set centre [expr { $spine_mid - 0.576 * ([llength $ahb_inputs] - [llength $ahb_outputs]) / 2.0 }]
foreach port $north x [top_spread $north $centre 0.576 M5 $die_x0 $die_x1] {
  place_pin -pin_name $port -layer M5 -location [list $x $north_y] \
    -pin_size {0.024 0.240} -force_to_die_boundary
}

# ---------------------------------------------------------------- south, scan
# Each partition chain's pin sits straight under that partition's own scan
# pin, 0.8 um further east for each partition up the stack. The eight pins
# of a partition scan pin then fit before the next one, 7.3 um on. In chain
# order along the column, the third routed top ran these links up to 280 um
# sideways and missed the slew limit on 14 of them. The top's own chains and
# the test controls lie under the spine.
set per_port 0
set port_master [[ord::get_db] findMaster dirchk_port]
foreach mterm [$port_master getMTerms] {
  if { [string match {scan_in\[*} [$mterm getName]] } {
    incr per_port
  }
}
set port_chain_count [expr { 8 * $per_port }]
set chain_count [llength [top_port_names {scan_in*}]]

for { set n 0 } { $n < 8 } { incr n } {
  set port_x [lindex [dict get $regions port $n] 0]
  for { set k 0 } { $k < $per_port } { incr k } {
    set chain [expr { $per_port * $n + $k }]
    foreach side {in out} {
      set box [[$port_master findMTerm "scan_$side\[$k\]"] getBBox]
      set offset [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set x [top_on_track M5 [expr { $port_x + $offset + 0.8 * $n }]]
      place_pin -pin_name "scan_$side\[$chain\]" -layer M5 -location [list $x $south_y] \
        -pin_size {0.024 0.240} -force_to_die_boundary
    }
  }
}
set top_chains {scan_clk test_mode scan_en}
for { set chain $port_chain_count } { $chain < $chain_count } { incr chain } {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port $top_chains x [top_spread $top_chains $spine_mid 0.576 M5 $spine_x0 $spine_x1] {
  place_pin -pin_name $port -layer M5 -location [list $x $south_y] \
    -pin_size {0.024 0.240} -force_to_die_boundary
}

# ---------------------------------------------------------------- every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend loose [$bterm getName]
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 906 "Ports left without a place: [lrange $loose 0 9]"
}
utl::info FLW 907 "Placed $link_pins link pins level with their partitions."
