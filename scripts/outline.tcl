# ============================================================================
# outline.tcl              Outline, stacking, channels and layers of a level
# ============================================================================

set failures 0

proc figure {name value limit pass} {
  global failures
  puts "CHECK $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

# ---------------------------------------------------------------- database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "note: no readable database in CHECK_ODB"
  figure outline_database - readable 0
  finish
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "note: $message"
  figure outline_database - readable 0
  finish
}
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set design  [$block getName]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- targets
# Aspect is the long side over the short one. The partition is wide and the
# top is tall.
set targets {
  dirchk_port {shape wide aspect 3.0 utilization 58.0}
  dirchk_top  {shape tall aspect 2.0 utilization {}}
}
set aspect_tolerance      0.05
set utilization_tolerance 3.0
set channel_limit         10.0
set column_tolerance      0.2

if {![dict exists $targets $design]} {
  puts "note: no outline targets for design $design"
  figure outline_design $design "dirchk_port|dirchk_top" 0
  finish
}
set target [dict get $targets $design]

# ---------------------------------------------------------------- layer limits
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS)
                       : [file join [file dirname [info script]] .. signoff $design.limits.toml]}]
set top_layer ""
set top_supply_layer ""
if {![catch {open $limits_file} file]} {
  set text [read $file]
  close $file
  regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer
  regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
}
foreach name {top_layer top_supply_layer} {
  set layer [set $name]
  if {$layer eq "" || [$tech findLayer $layer] eq "NULL"} {
    puts "note: $limits_file gives no usable $name"
    figure outline_limits_$name - readable 0
    finish
  }
}
set signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# ---------------------------------------------------------------- outline
set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0} {
  puts "note: $design has no die or core area"
  figure outline_area - readable 0
  finish
}

foreach {name box} [list die $die core $core] {
  puts [format "note: %-4s %9.3f %9.3f %9.3f %9.3f um, %.3f x %.3f um, %.1f um2" $name \
          [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
          [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}] \
          [expr {[$box dx] / $microns}] [expr {[$box dy] / $microns}] \
          [expr {double([$box dx]) * [$box dy] / $microns / $microns}]]
}

set width  [expr {double([$die dx])}]
set height [expr {double([$die dy])}]
set ratio  [dict get $target aspect]
set low    [expr {$ratio * (1.0 - $aspect_tolerance)}]
set high   [expr {$ratio * (1.0 + $aspect_tolerance)}]
if {[dict get $target shape] eq "wide"} {
  set aspect [expr {$width / $height}]
  set name outline_aspect_width_over_height
} else {
  set aspect [expr {$height / $width}]
  set name outline_aspect_height_over_width
}
figure $name [format %.3f $aspect] [format %.2f..%.2f $low $high] [expr {$aspect >= $low && $aspect <= $high}]

# ---------------------------------------------------------------- instances
# Macros are the SRAMs and, at the top, the partitions. Taps, fillers and
# decaps are not logic and stay out of the cell area. Tree and hold buffers
# come after the floorplan, so they are summed apart.
set macros {}
set cell_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^(clkbuf_|clkload|hold[0-9])} $leaf] || [regexp {^HB[0-9]} [$master getName]]} {
    set added_area [expr {$added_area + $area}]
  }
}

proc box_um {inst} {
  global microns
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
               [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}

# ---------------------------------------------------------------- utilization
# Measured over the core less the macros. The judged figure leaves out the
# tree and hold buffers, which the floorplan did not size for.
set free [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set outside 0
foreach macro $macros {
  lassign [box_um $macro] x0 y0 x1 y1
  set cx0 [expr {max($x0, [$core xMin] / $microns)}]
  set cy0 [expr {max($y0, [$core yMin] / $microns)}]
  set cx1 [expr {min($x1, [$core xMax] / $microns)}]
  set cy1 [expr {min($y1, [$core yMax] / $microns)}]
  if {$cx1 > $cx0 && $cy1 > $cy0} {
    set free [expr {$free - ($cx1 - $cx0) * ($cy1 - $cy0)}]
  }
  if {$cx0 != $x0 || $cy0 != $y0 || $cx1 != $x1 || $cy1 != $y1} {
    incr outside
  }
}
if {$free <= 0.0 || $cell_area <= 0.0} {
  puts [format "note: %.1f um2 of cells in %.1f um2 of free core" $cell_area $free]
  figure outline_utilization_pct - readable 0
  finish
}
set total [expr {100.0 * $cell_area / $free}]
set placed [expr {100.0 * ($cell_area - $added_area) / $free}]
puts [format "note: %.1f um2 of cells in %.1f um2 of core less macros, %.1f um2 of them tree and hold buffers" \
        $cell_area $free $added_area]
puts [format "note: utilization %.2f%% with tree and hold buffers" $total]
set goal [dict get $target utilization]
if {$goal eq ""} {
  puts [format "note: utilization %.2f%% without them, no target at this level" $placed]
} else {
  set low  [expr {$goal - $utilization_tolerance}]
  set high [expr {$goal + $utilization_tolerance}]
  figure outline_utilization_pct [format %.2f $placed] [format %.1f..%.1f $low $high] \
    [expr {$placed >= $low && $placed <= $high}]
}

# ---------------------------------------------------------------- macros
# Every macro lies in the core and none overlaps another.
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_um [lindex $macros $i]] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [lindex $macros $j]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "note: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr overlaps
    }
  }
}
if {[llength $macros]} {
  figure outline_macros_outside_core $outside <=0 [expr {$outside == 0}]
  figure outline_macro_overlaps $overlaps <=0 [expr {$overlaps == 0}]
}

# ---------------------------------------------------------------- stack and columns
# Each group is sorted from north to south. A gap is the distance between
# facing edges, so it is negative where two macros overlap.
proc column {insts} {
  set rows {}
  foreach inst $insts {
    lassign [box_um $inst] x0 y0 x1 y1
    lappend rows [list [$inst getName] $x0 $y0 $x1 $y1 [$inst getOrient]]
  }
  return [lsort -real -decreasing -index 2 $rows]
}

proc spread {rows index} {
  set values [lmap row $rows {lindex $row $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc largest_gap {rows} {
  set gap ""
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set step [expr {[lindex $rows [expr {$i - 1}] 2] - [lindex $rows $i 4]}]
    set gap [expr {$gap eq "" ? $step : max($gap, $step)}]
  }
  return $gap
}

proc smallest_gap {rows} {
  set gap ""
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set step [expr {[lindex $rows [expr {$i - 1}] 2] - [lindex $rows $i 4]}]
    set gap [expr {$gap eq "" ? $step : min($gap, $step)}]
  }
  return $gap
}

proc orient_misses {rows wanted} {
  set misses 0
  foreach row $rows {
    if {[lindex $row 5] ne $wanted} {
      puts "note: [lindex $row 0] is [lindex $row 5], not $wanted"
      incr misses
    }
  }
  return $misses
}

if {$design eq "dirchk_top"} {
  set partitions {}
  set column_a {}
  set column_b {}
  foreach macro $macros {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    if {$master eq "dirchk_port"} {
      lappend partitions $macro
    } elseif {[regexp {^(u_dir_b[0-3]_s0|u_pend_b[0-3])\.} $name]} {
      lappend column_a $macro
    } elseif {[regexp {^(u_dir_b[0-3]_s1|u_log)\.} $name]} {
      lappend column_b $macro
    } else {
      puts "note: macro $name ($master) belongs to no column"
    }
  }
  set stack   [column $partitions]
  set column_a [column $column_a]
  set column_b [column $column_b]
  set srams [expr {[llength $column_a] + [llength $column_b]}]
  figure outline_partitions [llength $stack] ==8 [expr {[llength $stack] == 8}]
  figure outline_srams $srams ==13 [expr {$srams == 13 && [llength $macros] == 21}]
  if {[llength $stack] != 8 || [llength $column_a] != 8 || [llength $column_b] != 5} {
    puts "note: [llength $column_a] SRAMs in column A and [llength $column_b] in column B, 8 and 5 expected"
    finish
  }

  # partition stack, u_port0 at the north end
  set order [lmap row $stack {lindex $row 0}]
  set misses 0
  foreach name $order expected {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7} {
    if {$name ne $expected} {
      incr misses
    }
  }
  if {$misses} {
    puts "note: partitions from north to south: $order"
  }
  figure outline_partition_order_misses $misses <=0 [expr {$misses == 0}]
  set misses [orient_misses $stack R0]
  figure outline_partition_orient_misses $misses <=0 [expr {$misses == 0}]
  set value [spread $stack 1]
  figure outline_partition_x_spread_um [format %.3f $value] <=$column_tolerance \
    [expr {$value <= $column_tolerance}]
  set low  [smallest_gap $stack]
  set high [largest_gap $stack]
  puts [format "note: partition channels %.3f to %.3f um" $low $high]
  figure outline_partition_channel_um [format %.3f $high] 0..$channel_limit \
    [expr {$low >= 0.0 && $high <= $channel_limit}]
  set value [expr {[lindex $stack end 1] - [$core xMin] / $microns}]
  figure outline_west_strip_um [format %.3f $value] 0..$channel_limit \
    [expr {$value >= 0.0 && $value <= $channel_limit}]

  # leaf channel between the stack and column A
  set stack_east [tcl::mathfunc::max {*}[lmap row $stack {lindex $row 3}]]
  set column_a_west [tcl::mathfunc::min {*}[lmap row $column_a {lindex $row 1}]]
  set value [expr {$column_a_west - $stack_east}]
  figure outline_leaf_channel_um [format %.3f $value] 0..$channel_limit \
    [expr {$value >= 0.0 && $value <= $channel_limit}]

  # SRAM columns: A mirrored with its pins east, B flush with the east edge
  set misses [expr {[orient_misses $column_a MY] + [orient_misses $column_b R0]}]
  figure outline_sram_orient_misses $misses <=0 [expr {$misses == 0}]
  foreach label {a b} rows [list $column_a $column_b] {
    set value [spread $rows 1]
    figure outline_sram_column_${label}_x_spread_um [format %.3f $value] <=$column_tolerance \
      [expr {$value <= $column_tolerance}]
  }
  set low  [smallest_gap $column_a]
  set high [largest_gap $column_a]
  figure outline_sram_column_a_channel_um [format %.3f $high] 0..$channel_limit \
    [expr {$low >= 0.0 && $high <= $channel_limit}]
  set column_b_west [tcl::mathfunc::min {*}[lmap row $column_b {lindex $row 1}]]
  set column_b_east [tcl::mathfunc::max {*}[lmap row $column_b {lindex $row 3}]]
  set value [expr {[$core xMax] / $microns - $column_b_east}]
  figure outline_sram_column_b_east_um [format %.3f $value] 0..$channel_limit \
    [expr {$value >= 0.0 && $value <= $channel_limit}]
  set column_a_east [tcl::mathfunc::max {*}[lmap row $column_a {lindex $row 3}]]
  puts [format "note: spine %.3f um wide, column B gaps %.3f to %.3f um" \
          [expr {$column_b_west - $column_a_east}] [smallest_gap $column_b] [largest_gap $column_b]]

  # banks from north to south, the directory SRAMs of a bank level
  set misses 0
  set previous ""
  foreach bank {0 1 2 3} {
    set west [lsearch -inline -index 0 $column_a "u_dir_b${bank}_s0.*"]
    set east [lsearch -inline -index 0 $column_b "u_dir_b${bank}_s1.*"]
    set pend [lsearch -inline -index 0 $column_a "u_pend_b${bank}.*"]
    if {$west eq "" || $east eq "" || $pend eq ""} {
      puts "note: bank $bank lacks a directory or pending-E SRAM"
      incr misses
      continue
    }
    if {abs([lindex $west 2] - [lindex $east 2]) > $column_tolerance} {
      puts "note: the directory SRAMs of bank $bank stand at y [lindex $west 2] and [lindex $east 2]"
      incr misses
    }
    if {[lindex $pend 2] < [lindex $west 4]} {
      puts "note: u_pend_b$bank is not above u_dir_b${bank}_s0"
      incr misses
    }
    if {$previous ne "" && [lindex $west 4] > $previous} {
      puts "note: bank $bank is not south of bank [expr {$bank - 1}]"
      incr misses
    }
    set previous [lindex $west 2]
  }
  figure outline_bank_misses $misses <=0 [expr {$misses == 0}]
}

# ---------------------------------------------------------------- layers
# The routing level of a shape, a via counting by its upper layer
proc shape_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

proc layer_name {level} {
  global tech
  if {$level eq ""} {
    return none
  }
  return [[$tech findRoutingLayer $level] getName]
}

set pin_level ""
set supply_wire_level ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [shape_level $box]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set supply_wire_level [expr {$supply_wire_level eq "" ? $level : max($supply_wire_level, $level)}]
      } else {
        set pin_level [expr {$pin_level eq "" ? $level : max($pin_level, $level)}]
      }
    }
  }
}

set signal_wire_level ""
set guide_level ""
set routed 0
set guided 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set level [shape_level $box]
      if {[$net getSigType] in {POWER GROUND}} {
        set supply_wire_level [expr {$supply_wire_level eq "" ? $level : max($supply_wire_level, $level)}]
      } else {
        set signal_wire_level [expr {$signal_wire_level eq "" ? $level : max($signal_wire_level, $level)}]
      }
    }
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    incr guided
    foreach guide $guides {
      set level [[$guide getLayer] getRoutingLevel]
      set guide_level [expr {$guide_level eq "" ? $level : max($guide_level, $level)}]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } else {
      continue
    }
    set signal_wire_level [expr {$signal_wire_level eq "" ? $level : max($signal_wire_level, $level)}]
  }
}
puts "note: $routed nets with routed wires, $guided with route guides"
if {$signal_wire_level eq "" && $guide_level eq ""} {
  puts "note: no signal routing yet, so only pins and supply wires are judged"
}

set signal_level_found [expr {$guide_level eq "" ? $signal_wire_level
                              : ($signal_wire_level eq "" ? $guide_level : max($signal_wire_level, $guide_level))}]
foreach {name level limit} [list outline_signal_layer $signal_level_found $signal_level \
                                 outline_pin_layer $pin_level $signal_level \
                                 outline_supply_layer $supply_wire_level $supply_level] {
  figure $name [layer_name $level] <=[layer_name $limit] [expr {$level eq "" || $level <= $limit}]
}

finish
