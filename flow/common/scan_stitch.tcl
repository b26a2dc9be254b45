# ============================================================================
# scan_stitch.tcl          Scan chains stitched by placement, per domain
# ============================================================================

# SCAN_DOMAINS pairs each functional clock port with its chain indices, as in
# "lnk_clk:0-7 core_clk:8". A flop belongs to the clock port found behind its
# CLK pin, through buffers, inverters, clock gates and the root mux. SDFH has
# only QN, so every stage of a chain inverts the shifted data.

package require json::write

set block      [ord::get_db_block]
set microns    [expr {double([$block getDbUnitsPerMicron])}]
set max_length $::env(SCAN_MAX_LENGTH)

# ---------------------------------------------------------------- tracing
# Input ports behind a clock net, through combinational cells and through
# the CLK pin only of a clock gate.
proc clock_ports {net} {
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {[$master isSequential]} {
        utl::error FLW 930 "Clock of [$inst getName] comes from register output"
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $ports]
}

# The flop or input port that drives a net, through buffers and inverters.
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return [list flop [$driver getName]]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# ---------------------------------------------------------------- domains
set chain_of_port {}
foreach entry $::env(SCAN_DOMAINS) {
  lassign [split $entry :] port range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  dict set chain_of_port $port [list $first $last]
}

set domain_of_net {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $domain_of_net $key]} {
    set found {}
    foreach port [clock_ports $clock_net] {
      if {[dict exists $chain_of_port $port]} {
        lappend found $port
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 931 "Flop [$inst getName] has clock ports {$found}, not one domain"
    }
    dict set domain_of_net $key [lindex $found 0]
  }
  dict lappend flops [dict get $domain_of_net $key] $inst
}

# ---------------------------------------------------------------- first stages
# A flop is a synchronizer's first stage when its D comes from a flop of
# another domain or from an asynchronous input. No chain may end on one.
set domain_of_flop {}
dict for {domain members} $flops {
  foreach inst $members {
    dict set domain_of_flop [$inst getName] $domain
  }
}

proc first_stage {inst domain domain_of_flop} {
  set source [data_source [[$inst findITerm D] getNet]]
  lassign $source kind name
  if {$kind eq "port"} {
    return [expr {$name in $::env(SCAN_ASYNC_INPUTS)}]
  }
  if {$kind eq "flop" && [dict exists $domain_of_flop $name]} {
    return [expr {[dict get $domain_of_flop $name] ne $domain}]
  }
  return 0
}

# ---------------------------------------------------------------- ordering
# Each domain is cut into vertical slices of equal flop count, one per chain,
# west to east. A slice is walked in lanes about SCAN_LANE_WIDTH wide, up and
# down in turn, so that a chain starts and ends near the south edge.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {members lane_width} {
  set placed {}
  foreach inst $members {
    lappend placed [list {*}[location $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set west   [lindex $placed 0 0]
  set east   [lindex $placed end 0]
  set lanes  [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $lane_width))))}]
  set span   [expr {max(1, $east - $west + 1) / double($lanes)}]

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set column {}
    foreach entry $placed {
      if {min($lanes - 1, int(([lindex $entry 0] - $west) / $span)) == $lane} {
        lappend column $entry
      }
    }
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $column] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set chains {}
set lane_width [expr {round($::env(SCAN_LANE_WIDTH) * $microns)}]
dict for {domain range} $chain_of_port {
  lassign $range first last
  set count   [expr {$last - $first + 1}]
  set members [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : {}}]
  set needed  [expr {([llength $members] + $max_length - 1) / $max_length}]
  utl::info FLW 932 "$domain: [llength $members] flops need $needed chains of at most $max_length, $count are wired"
  # Too few ports still gives chains, over length, so that the flow goes on
  # and the floorplan check reports the miss.
  if {$needed > $count} {
    utl::warn FLW 933 "$domain needs $needed chains and has $count scan ports"
  }

  set by_x {}
  foreach inst $members {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  for {set slice 0} {$slice < $count} {incr slice} {
    set from  [expr {$slice * $total / $count}]
    set to    [expr {($slice + 1) * $total / $count - 1}]
    # Flops behind one clock gate stay together, so that a chain crosses
    # between clock branches only a few times. Each crossing is a hold risk
    # once the tree is built, because the branches' insertion delays differ.
    set branches {}
    foreach entry [lrange $by_x $from $to] {
      set inst [lindex $entry 1]
      dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set placed_branches {}
    dict for {net members} $branches {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [lindex [location $inst] 0]}]
      }
      lappend placed_branches [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach branch [lsort -real -index 0 $placed_branches] {
      lappend order {*}[serpentine [lindex $branch 1] $lane_width]
    }

    # Move the last flop that is not a first stage to the end of the chain.
    set last_index [expr {[llength $order] - 1}]
    for {set index $last_index} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index] $domain $domain_of_flop]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 934 "Chain [expr {$first + $slice}] holds only synchronizer first stages"
    }
    if {$index != $last_index} {
      set keeper [lindex $order $index]
      set order  [lreplace $order $index $index]
      lappend order $keeper
    }
    dict set chains [expr {$first + $slice}] [list $domain $order]
  }
}

# ---------------------------------------------------------------- stitching
# The flow buffered the ports before the chains existed, so each chain port
# gets its own buffer here, placed at the pin inside the core.
proc pin_location {block bterm} {
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

proc port_buffer {block bterm inner_net name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[pin_location $block $bterm]
  $buffer setPlacementStatus PLACED

  set outer_net [$bterm getNet]
  if {$outer_net eq "NULL"} {
    set outer_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $outer_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $outer_net
  }
}

dict for {index chain} $chains {
  lassign $chain domain order
  set in_port  [$block findBTerm $::env(SCAN_IN_PORT)\[$index\]]
  set out_port [$block findBTerm $::env(SCAN_OUT_PORT)\[$index\]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 935 "Chain $index has no scan ports"
  }

  set previous [odb::dbNet_create $block scan_chain_${index}_in]
  port_buffer $block $in_port $previous scan_in_buffer_$index
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Its driver goes once nothing else uses it.
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  port_buffer $block $out_port $previous scan_out_buffer_$index
}

# ---------------------------------------------------------------- chain list
# odb escapes the brackets in flat names. The list gives them as the netlist
# writes them, so that a simulation finds the flops by name.
proc netlist_name {inst} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}

set records {}
dict for {index chain} $chains {
  lassign $chain domain order
  lappend records [json::write object \
    chain     $index \
    clock     [json::write string $domain] \
    scan_in   [json::write string "$::env(SCAN_IN_PORT)\[$index\]"] \
    scan_out  [json::write string "$::env(SCAN_OUT_PORT)\[$index\]"] \
    length    [llength $order] \
    inverting true \
    flops     [json::write array {*}[lmap inst $order {json::write string [netlist_name $inst]}]]]
  utl::info FLW 936 [format "chain %d on %s: %d flops" $index $domain [llength $order]]
}

set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file [json::write object \
  design [json::write string [$block getName]] \
  note   [json::write string "flops listed from scan_in to scan_out; each stage inverts (QN to SI)"] \
  chains [json::write array {*}$records]]
close $file
