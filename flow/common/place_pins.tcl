# ============================================================================
# place_pins.tcl           Ports spread along their edges in listed order
# ============================================================================

# PINS_WEST and PINS_EAST run north to south, PINS_SOUTH and PINS_NORTH west
# to east. A name is a port or a bus, and a bus is placed from its highest
# bit. Every signal port must be listed exactly once. The pins are FIXED, so
# the flow's own pin placer leaves them where they are.

proc expand_ports {block names} {
  set ports {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 910 "Pin list names $name, which is no port of [$block getName]"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Ports evenly spaced between the corner keep-outs, first port at start.
proc spread {ports edge layer_name outline space depth} {
  lassign $outline lx ly ux uy
  set count [llength $ports]
  if {!$count} {
    return
  }

  if {$edge in {west east}} {
    set length [expr {$uy - $ly - 2.0 * $space}]
  } else {
    set length [expr {$ux - $lx - 2.0 * $space}]
  }
  set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set layer   [[ord::get_db_tech] findLayer $layer_name]
  set pitch   [expr {[$layer getPitch] / $microns}]
  set width   [expr {[$layer getWidth] / $microns}]
  set step    [expr {$length / $count}]
  if {$step < 2.0 * $pitch} {
    utl::error FLW 911 [format "%d pins on the %s edge need %.3f um, %.3f um is free" \
                          $count $edge [expr {2.0 * $pitch * $count}] $length]
  }

  # Pin centres on the layer's tracks and half a pin inside the die edge.
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set origin [expr {[lindex $tracks 0] / $microns}]
  set pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $microns}]

  set index 0
  foreach port $ports {
    set along [expr {$edge in {west east} ? $uy - $space - ($index + 0.5) * $step
                                          : $lx + $space + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {$lx + $depth / 2}] $along] ; set size [list $depth $width] }
      east  { set location [list [expr {$ux - $depth / 2}] $along] ; set size [list $depth $width] }
      south { set location [list $along [expr {$ly + $depth / 2}]] ; set size [list $width $depth] }
      north { set location [list $along [expr {$uy - $depth / 2}]] ; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  utl::info FLW 912 [format "%d pins on the %s edge, %.3f um apart" $count $edge $step]
}

# ---------------------------------------------------------------- edges
set block   [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die     [$block getDieArea]
set outline [list [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
                  [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]

set placed {}
foreach edge {west east south north} {
  set variable PINS_[string toupper $edge]
  if {![info exists ::env($variable)]} {
    continue
  }
  if {$edge in {west east}} {
    set layer $::env(PIN_LAYER_HORIZONTAL)
  } else {
    set layer $::env(PIN_LAYER_VERTICAL)
  }
  set ports [expand_ports $block $::env($variable)]
  spread $ports $edge $layer $outline $::env(PIN_CORNER_SPACE) 0.2
  lappend placed {*}$ports
}

# ---------------------------------------------------------------- coverage
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $placed [$bterm getName]]]
  if {$count != 1} {
    utl::error FLW 913 "Port [$bterm getName] is listed $count times in the pin lists"
  }
}
