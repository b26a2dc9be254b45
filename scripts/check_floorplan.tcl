# ============================================================================
# check_floorplan.tcl      Placed database against floorplan and scan targets
# ============================================================================

# Run by "make ... run" of the level's flow, so that the level's settings are
# in the environment. Any finding makes it exit 1.

read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set microns  [expr {double([$block getDbUnitsPerMicron])}]
set findings {}

proc um {value} {
  global microns
  return [expr {$value / $microns}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
                || [string match ENDCAP* [$master getType]]}]
}

# ---------------------------------------------------------------- outline
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / $::env(FLOORPLAN_ASPECT) - 1.0) > 0.05} {
  lappend findings [format "die aspect %.2f, target %.2f" $aspect $::env(FLOORPLAN_ASPECT)]
}

# Utilization counts over the core less the macros. Tree and hold buffers
# come after the floorplan and stay out, so that later databases compare.
set cell_area 0.0
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free_area [expr {$free_area - double($dx) * $dy}]
    }
    continue
  }
  if {[physical_only $master] || [regexp {^(FILLER|DECAP)} [$master getName]]
      || [regexp {^(clkbuf_|clkload|hold[0-9])} [$inst getName]] || [regexp {^HB[0-9]} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / $free_area}]
# An empty FLOORPLAN_UTILIZATION leaves the figure unjudged, for a level
# whose target is set elsewhere.
if {$::env(FLOORPLAN_UTILIZATION) ne ""
    && abs($utilization - $::env(FLOORPLAN_UTILIZATION)) > $::env(CHECK_UTILIZATION_TOLERANCE)} {
  lappend findings [format "utilization %.1f%%, target %.1f%% within %.1f points" \
                      [expr {100 * $utilization}] [expr {100 * $::env(FLOORPLAN_UTILIZATION)}] \
                      [expr {100 * $::env(CHECK_UTILIZATION_TOLERANCE)}]]
}

# ---------------------------------------------------------------- pins
# Each listed port on its edge and layer, and every signal port listed.
proc box_layer {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [$via getTopLayer]
  }
  return [$box getTechLayer]
}

proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set listed {}
foreach edge {west east south north} {
  set variable PINS_[string toupper $edge]
  if {![info exists ::env($variable)]} {
    continue
  }
  set layer [expr {$edge in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
  foreach name $::env($variable) {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $name
          || ([regexp {^(.*)\[[0-9]+\]$} [$bterm getName] -> base] && $base eq $name)} {
        lappend ports $bterm
      }
    }
    if {![llength $ports]} {
      lappend findings "pin list names $name, which is no port"
    }
    foreach bterm $ports {
      dict set listed [$bterm getName] 1
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set side [edge_of $box $die]
          set on   [[box_layer $box] getName]
          if {$side ne $edge || $on ne $layer} {
            lappend findings "[$bterm getName] is on $side $on, not $edge $layer"
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend findings "port [$bterm getName] is in no pin list"
  }
}

# ---------------------------------------------------------------- macros
# MACRO_ORIENTATIONS holds instance pattern and orientation pairs. Every macro
# must match one, lie in the core and keep MACRO_HALO um free of other cells.
set orientations [expr {[info exists ::env(MACRO_ORIENTATIONS)] ? $::env(MACRO_ORIENTATIONS) : {}}]
set halo [expr {round($::env(MACRO_HALO) * $microns)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name   [$macro getName]
  set wanted ""
  foreach {pattern orient} $orientations {
    if {[string match $pattern $name]} {
      set wanted $orient
      break
    }
  }
  if {$wanted eq ""} {
    lappend findings "macro $name has no orientation in MACRO_ORIENTATIONS"
  } elseif {[$macro getOrient] ne $wanted} {
    lappend findings "macro $name is [$macro getOrient], not $wanted"
  }

  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name leaves the core"
  }
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [physical_only [$inst getMaster]]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < $ux && [$other xMax] > $lx && [$other yMin] < $uy && [$other yMax] > $ly} {
      lappend findings "[$inst getName] lies within the halo of macro $name"
      break
    }
  }
}

# ---------------------------------------------------------------- layers
# The flow's top routing layer, every pin and the power grid against the
# limits. Routed signal wires follow the flow's layer setting.
set limits [read [set file [open $::env(CHECK_LIMITS)]]]
close $file
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
if {![info exists top_layer] || ![info exists top_supply_layer]} {
  lappend findings "$::env(CHECK_LIMITS) gives no top_layer or top_supply_layer"
} else {
  set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    lappend findings "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
  }
  foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[box_layer $box] getRoutingLevel] > $limit} {
          lappend findings "pin [$bterm getName] is on [[box_layer $box] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit  [expr {$supply ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [box_layer $wire]
        if {[$layer getRoutingLevel] > $limit} {
          lappend findings "net [$net getName] has a special wire on [$layer getName]"
          break
        }
      }
    }
  }
}

# ---------------------------------------------------------------- scan chains
# Each chain is traced from its scan_in port through SI and QN, and through
# the buffers and inverters that repair put between them, to its scan_out.
proc clock_ports {net} {
  global clock_cache
  if {[info exists clock_cache([$net getName])]} {
    return $clock_cache([$net getName])
  }
  set start [$net getName]
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  set clock_cache($start) $ports
  return $ports
}

# The next SI pins and scan outputs behind a net, through single-input cells,
# each with the number of inverters passed.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      set inputs 0
      set output "NULL"
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {$inputs == 1 && $output ne "NULL" && ![$master isSequential]} {
        set step [expr {[string match INV* [$master getName]] || [string match CKINV* [$master getName]]}]
        lappend pending [list $output [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

if {$::env(CHECK_CHAINS)} {
  set domain_of_chain {}
  foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] port range
    lassign [split $range -] first last
    if {$last eq ""} {
      set last $first
    }
    for {set index $first} {$index <= $last} {incr index} {
      dict set domain_of_chain $index $port
    }
  }

  set chained {}
  dict for {index domain} $domain_of_chain {
    set in_port [$block findBTerm $::env(SCAN_IN_PORT)\[$index\]]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend findings "chain $index has no connected scan_in port"
      continue
    }
    set net    [$in_port getNet]
    set length 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend findings "chain $index splits or stops after $length flops ([llength $loads] next stages)"
        break
      }
      lassign [lindex $loads 0] kind next inversions
      if {$inversions % 2} {
        lappend findings "chain $index has an odd number of inverters after $length flops"
      }
      if {$kind eq "port"} {
        if {$next ne "$::env(SCAN_OUT_PORT)\[$index\]"} {
          lappend findings "chain $index ends at $next"
        }
        break
      }
      set name [$next getName]
      if {[dict exists $chained $name]} {
        lappend findings "flop $name is in chains [dict get $chained $name] and $index"
        break
      }
      dict set chained $name $index
      incr length
      set ports {}
      foreach port [clock_ports [[$next findITerm CLK] getNet]] {
        if {$port in [dict values $domain_of_chain]} {
          lappend ports $port
        }
      }
      if {$ports ne [list $domain]} {
        lappend findings "flop $name in chain $index of $domain is clocked by {$ports}"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$length > $::env(SCAN_MAX_LENGTH)} {
      lappend findings "chain $index holds $length flops, more than $::env(SCAN_MAX_LENGTH)"
    }
    puts [format "chain %d on %s: %d flops" $index $domain $length]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![dict exists $chained [$inst getName]]} {
      lappend findings "register [$inst getName] ([$master getName]) is in no chain"
    }
  }
}

# ---------------------------------------------------------------- verdict
puts [format "die %.3f x %.3f um, aspect %.2f, utilization %.1f%%, %d macros" \
        [um [$die dx]] [um [$die dy]] $aspect [expr {100 * $utilization}] [llength $macros]]
if {[llength $findings]} {
  foreach finding [lrange $findings 0 49] {
    puts "CHECK floorplan: $finding"
  }
  puts "CHECK floorplan: FAIL, [llength $findings] findings"
  exit 1
}
puts "CHECK floorplan: PASS"
