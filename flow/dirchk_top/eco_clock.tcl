# ============================================================================
# eco_clock.tcl            Clock slew and core_clk balance on the routed top
# ============================================================================

# Sourced by eco.tcl once the extracted parasitics are read, before the slew,
# setup and hold repair. The tree stage (cts_post.tcl) balances on placement
# estimates, which the routed tree does not follow: in run top-eco-1 the
# top's registers reached core_clk from 457.5 to 537.5 ps at the slow corner,
# the north strip's latest, the SRAM pins 414 to 471 ps and the partitions'
# registers 462 to 496 ps, and two leaf nets of bank 3's gated tree broke
# the clock slew limit. Here the extracted arrivals decide instead:
#
# 1. A leaf net whose clock pins have too much slew is split: the half of its
#    registers farther from its buffer gets a buffer of its own.
# 2. Every core_clk sink is given a target arrival at the slow corner: the
#    latest mean arrival of one leaf net's registers for registers, less the
#    view's insertion for a partition's core_clk pin, and less the planned
#    lead for an SRAM's clock pin. Each tree buffer whose whole subtree is
#    early gets a buffer after it, highest in the tree first, in rounds that
#    measure again, so that one buffer serves a whole branch.
# 3. Each partition's scan_clk pin is delayed as much as its core_clk pin
#    was, which keeps the shift-mode relation that cts_post.tcl set.
#
# Arrivals come from the extracted parasitics. What the new buffers change is
# taken from placement estimates of every net, before and after, since a net
# whose pins change keeps no valid extracted parasitics: a sink's arrival is
# its extracted arrival plus the change of its estimated arrival. Once done,
# the extracted parasitics are read again for every net that kept its pins,
# and the changed nets keep their estimates until they are routed.
#
# Buffers are placed beside the buffer or pin that they follow; eco.tcl
# legalizes them and routes the nets whose pins changed.

# ---------------------------------------------------------------- arrivals
# top_clock_arrival PIN CLOCK: the latest arrival in ps of a clock's rising
# edge at a pin over the loaded corners (the slow corner's)
source [file join [file dirname [info script]] clock_arrival.tcl]

proc eco_clock_mean { values } {
  if { ![llength $values] } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc eco_clock_xy { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
            [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# insert_buffer, with a name that ends in "_" so that the number which the
# resizer appends keeps it unique. The estimates are brought up to date once
# a round.
proc eco_clock_insert { name args } {
  insert_buffer {*}$args -buffer_name ${name}_ -net_name ${name}_
}

# ---------------------------------------------------------------- the tree
# The core_clk tree from its sinks up: each sink's net and that net's
# driver, through buffers and clock gates, up to the first cell that is
# neither (the root mux). Returns {sinks nodes}: sinks as
# {pin {kind net}}, nodes as {instance {input_net output_net}}.
proc eco_clock_is_node { cell } {
  return [regexp {^(BUF|ICG)} [get_property $cell ref_name]]
}

# Names are the timer's throughout, so that escaped and plain names of one
# net never meet.
proc eco_clock_tree { } {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if { "core_clk" ni $clocks } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      continue
    }
    if { $master eq "dirchk_port" } {
      if { [get_name $pin] ne "core_clk" } {
        continue
      }
      set kind partition
    } elseif { [regexp {^fakeram} $master] } {
      set kind macro
    } else {
      set kind register
    }
    dict set sinks [get_full_name $pin] [list $kind [get_full_name [get_nets -of_objects $pin]]]
  }
  set nodes [dict create]
  set nets [lsort -unique [lmap {pin entry} $sinks {lindex $entry 1}]]
  while { [llength $nets] } {
    set next {}
    foreach net_name $nets {
      set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
      if { [llength $driver] != 1 } {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if { ![eco_clock_is_node $cell] || [dict exists $nodes $name] } {
        continue
      }
      set input ""
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if { [get_name $pin] ni {ENA SE} } {
          set net [get_nets -quiet -of_objects $pin]
          if { [llength $net] } {
            set input [get_full_name $net]
          }
        }
      }
      dict set nodes $name [list $input $net_name]
      if { $input ne "" } {
        lappend next $input
      }
    }
    set nets [lsort -unique $next]
  }
  return [list $sinks $nodes]
}

# ---------------------------------------------------------------- 1. clock slew
# Clock nets with a register clock pin over the limit, with their worst slew
proc eco_clock_slow_nets { limit } {
  set nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "dirchk_port" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= $limit } {
      continue
    }
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $slew
  }
  return [dict map {net slews} $nets {tcl::mathfunc::max {*}$slews}]
}

# Each net is split in two halves by distance from its driver, and each
# half gets a buffer of its own at its centre, so that both halves pass one
# more stage and stay together.
proc eco_clock_split { nets } {
  set split 0
  dict for {net_name slew} $nets {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [eco_clock_xy [sta::sta_to_db_inst [get_cells -of_objects $driver]]] x0 y0
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [eco_clock_xy [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
      lappend loads [list [expr { abs($x - $x0) + abs($y - $y0) }] $pin $x $y]
    }
    set loads [lsort -real -index 0 $loads]
    set half [expr { [llength $loads] / 2 }]
    utl::info FLW 970 [format "clock net %s: %d pins up to %.1f ps of slew, split in two" \
      $net_name [llength $loads] $slew]
    foreach group [list [lrange $loads 0 [expr { $half - 1 }]] [lrange $loads $half end]] {
      set cx [eco_clock_mean [lmap load $group {lindex $load 2}]]
      set cy [eco_clock_mean [lmap load $group {lindex $load 3}]]
      utl::info FLW 982 [format "  %d pins get a buffer at (%.1f, %.1f)" [llength $group] $cx $cy]
      eco_clock_insert eco_clk_split_$split -net $net_name -load_pins [lmap load $group {lindex $load 1}] \
        -buffer_cell BUFx12_ASAP7_75t_L -location [list $cx $cy]
      incr split
    }
  }
  utl::info FLW 971 "[dict size $nets] clock nets split for slew with $split buffers"
}

# ---------------------------------------------------------------- 2. balance
# The partition's own core_clk insertion, from its slow view
proc eco_clock_view_insertion { } {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if { [string match *dirchk_port_slow.lib $lib] } {
      set file [open $lib]
      set text [read $file]
      close $file
      if { [regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
              $text -> insertion] } {
        return $insertion
      }
    }
  }
  utl::error FLW 972 "No core_clk insertion found in the partition's slow view."
}

# Arrival of every sink in ps, a partition's core_clk pin counted with the
# view's insertion (derated late, as the arrivals are)
proc eco_clock_sink_arrivals { sinks } {
  global eco_clock_view
  set arrivals [dict create]
  dict for {pin entry} $sinks {
    set arrival [top_clock_arrival $pin core_clk]
    if { $arrival eq "" } {
      continue
    }
    if { [lindex $entry 0] eq "partition" } {
      set arrival [expr { $arrival + 1.05 * $eco_clock_view }]
    }
    dict set arrivals $pin $arrival
  }
  return $arrivals
}

# Extracted arrival plus the change of the estimated one
proc eco_clock_predicted { sinks } {
  global eco_clock_routed eco_clock_estimated
  set now [eco_clock_sink_arrivals $sinks]
  set predicted [dict create]
  dict for {pin arrival} $now {
    if { [dict exists $eco_clock_routed $pin] && [dict exists $eco_clock_estimated $pin] } {
      dict set predicted $pin [expr { [dict get $eco_clock_routed $pin] + $arrival \
                                       - [dict get $eco_clock_estimated $pin] }]
    }
  }
  return $predicted
}

# The latest mean of one leaf net's registers, and each sink's need: how
# much later it may come
proc eco_clock_targets { sinks arrivals lead {target ""} } {
  set leaves [dict create]
  dict for {pin arrival} $arrivals {
    lassign [dict get $sinks $pin] kind net
    if { $kind eq "register" } {
      dict lappend leaves $net $arrival
    }
  }
  set latest ""
  set means {}
  dict for {net values} $leaves {
    set mean [eco_clock_mean $values]
    lappend means [list [format %.1f $mean] $net [llength $values]]
    if { $latest eq "" || $mean > $latest } {
      set latest $mean
    }
  }
  set means [lsort -real -decreasing -index 0 $means]
  utl::info FLW 981 "core_clk leaf nets: [llength $means], latest [lrange $means 0 2], earliest [lrange $means end-2 end]"
  if { $target eq "" } {
    set target $latest
  }
  set needs [dict create]
  dict for {pin arrival} $arrivals {
    set kind [lindex [dict get $sinks $pin] 0]
    set goal [expr { $kind eq "macro" ? $target - $lead : $target }]
    dict set needs $pin [expr { $goal - $arrival }]
  }
  return [list $latest $needs]
}

# How much later every node's whole subtree may come: the least need of
# the sinks under it.
proc eco_clock_node_needs { sinks nodes needs } {
  set by_net [dict create]
  dict for {pin entry} $sinks {
    if { [dict exists $needs $pin] } {
      dict lappend by_net [lindex $entry 1] [dict get $needs $pin]
    }
  }
  set children [dict create]
  set net_driver [dict create]
  dict for {name entry} $nodes {
    dict set net_driver [lindex $entry 1] $name
  }
  dict for {name entry} $nodes {
    set input [lindex $entry 0]
    if { [dict exists $net_driver $input] } {
      dict lappend children [dict get $net_driver $input] $name
    }
  }
  set node_needs [dict create]
  # Leaves first: a node's need waits for its children's.
  set order [dict keys $nodes]
  set pending $order
  while { [llength $pending] } {
    set left {}
    foreach name $pending {
      set kids [expr { [dict exists $children $name] ? [dict get $children $name] : {} }]
      set ready 1
      foreach kid $kids {
        if { ![dict exists $node_needs $kid] } {
          set ready 0
        }
      }
      if { !$ready } {
        lappend left $name
        continue
      }
      set values {}
      set output [lindex [dict get $nodes $name] 1]
      if { [dict exists $by_net $output] } {
        lappend values {*}[dict get $by_net $output]
      }
      foreach kid $kids {
        set kid_need [dict get $node_needs $kid]
        if { $kid_need ne "" } {
          lappend values $kid_need
        }
      }
      dict set node_needs $name [expr { [llength $values] ? [tcl::mathfunc::min {*}$values] : "" }]
    }
    if { [llength $left] == [llength $pending] } {
      utl::error FLW 973 "The core_clk tree has a loop at [lindex $left 0]."
    }
    set pending $left
  }
  return [list $node_needs $children $net_driver]
}

# One round: a buffer after each node whose subtree is at least a step
# early, once the buffers above it are counted, from the roots down; then a
# buffer at each partition and SRAM pin that is still early.
proc eco_clock_round { round step target } {
  global eco_clock_view eco_clock_lead eco_clock_added
  lassign [eco_clock_tree] sinks nodes
  lassign [eco_clock_targets $sinks [eco_clock_predicted $sinks] $eco_clock_lead $target] latest needs
  lassign [eco_clock_node_needs $sinks $nodes $needs] node_needs children net_driver
  set early [dict size [dict filter $needs script {pin need} {expr { $need >= $step }}]]
  utl::info FLW 974 [format "core_clk balance, round %d: target %.1f ps, latest leaf mean %.1f ps, %d of %d sinks a step or more early" \
    $round $target $latest $early [dict size $needs]]
  set roots {}
  dict for {name entry} $nodes {
    if { ![dict exists $net_driver [lindex $entry 0]] } {
      lappend roots $name
    }
  }
  utl::info FLW 980 "core_clk tree: [dict size $nodes] buffers and gates, [llength $roots] roots: [lrange $roots 0 3]"
  set inserted 0
  set stack $roots
  while { [llength $stack] } {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set need [dict get $node_needs $name]
    if { $need eq "" } {
      continue
    }
    set output [lindex [dict get $nodes $name] 1]
    if { $need >= 0.6 * $step } {
      # The highest node of a branch that is early takes the buffer; the
      # nodes under it wait for the next round's figures.
      set inst [sta::sta_to_db_inst [get_cells $name]]
      eco_clock_insert eco_clk_delay_$eco_clock_added -net $output -buffer_cell BUFx12_ASAP7_75t_L \
        -location [eco_clock_xy $inst]
      incr eco_clock_added
      incr inserted
      continue
    }
    if { [dict exists $children $name] } {
      lappend stack {*}[dict get $children $name]
    }
    # Partition pins on this node's net that are still early
    dict for {pin entry} $sinks {
      lassign $entry kind net
      if { $kind ne "partition" || $net ne $output || ![dict exists $needs $pin] } {
        continue
      }
      if { [dict get $needs $pin] >= 0.6 * $step } {
        set sta_pin [get_pins $pin]
        eco_clock_insert eco_clk_delay_$eco_clock_added -net [get_full_name [get_nets -of_objects $sta_pin]] \
          -load_pins $sta_pin -buffer_cell BUFx4_ASAP7_75t_L -location [eco_pin_xy $sta_pin]
        incr eco_clock_added
        incr inserted
      }
    }
  }
  return $inserted
}

# ---------------------------------------------------------------- run
# Partition pins before the balance, for the scan_clk step
proc eco_clock_partition_arrivals { } {
  set arrivals [dict create]
  foreach inst [get_cells -filter "ref_name == dirchk_port" *] {
    set name [get_full_name $inst]
    dict set arrivals $name [list [top_clock_arrival $name/core_clk core_clk] \
                               [top_clock_arrival $name/scan_clk scan_clk]]
  }
  return $arrivals
}

proc eco_clock_balance { spef slew_limit step lead } {
  global eco_clock_view eco_clock_lead eco_clock_added eco_clock_routed eco_clock_estimated
  set eco_clock_view [eco_clock_view_insertion]
  set eco_clock_lead $lead
  set eco_clock_added 0
  # Extracted figures first, then the estimates that the edits are judged by
  lassign [eco_clock_tree] sinks nodes
  set slow_nets [eco_clock_slow_nets $slew_limit]
  set eco_clock_routed [eco_clock_sink_arrivals $sinks]
  set routed_ports [eco_clock_partition_arrivals]
  log_cmd estimate_parasitics -placement
  set eco_clock_estimated [eco_clock_sink_arrivals $sinks]
  set estimated_ports [eco_clock_partition_arrivals]

  eco_clock_split $slow_nets
  lassign [eco_clock_tree] sinks nodes
  set target [lindex [eco_clock_targets $sinks [eco_clock_predicted $sinks] $lead] 0]
  for { set round 1 } { $round <= 12 } { incr round } {
    set inserted [eco_clock_round $round $step $target]
    utl::info FLW 975 "core_clk balance, round $round: $inserted buffers"
    if { !$inserted } {
      break
    }
    log_cmd estimate_parasitics -placement
  }

  # 3. scan_clk pins follow their core_clk pins, a buffer a pass
  set scan_added 0
  set ports [eco_clock_partition_arrivals]
  set deltas [dict create]
  dict for {name entry} $estimated_ports {
    dict set deltas $name [expr { [lindex [dict get $ports $name] 0] - [lindex $entry 0] }]
  }
  for { set pass 0 } { $pass < 12 } { incr pass } {
    set short 0
    dict for {name delta} $deltas {
      set moved [expr { [top_clock_arrival $name/scan_clk scan_clk] - [lindex [dict get $estimated_ports $name] 1] }]
      if { $delta - $moved < 0.6 * $step } {
        continue
      }
      set pin [get_pins $name/scan_clk]
      eco_clock_insert eco_scan_delay_$scan_added -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location [eco_pin_xy $pin]
      incr scan_added
      incr short
    }
    if { !$short } {
      break
    }
    log_cmd estimate_parasitics -placement
  }
  dict for {name delta} $deltas {
    utl::info FLW 976 [format "%s: core_clk pin %.1f ps later, scan_clk pin %.1f ps later" $name $delta \
      [expr { [top_clock_arrival $name/scan_clk scan_clk] - [lindex [dict get $estimated_ports $name] 1] }]]
  }
  utl::info FLW 977 "$eco_clock_added core_clk buffers and $scan_added scan_clk buffers inserted"
  eco_clock_summary

  # Extracted parasitics again for the nets that kept their pins
  set changed [dict create]
  foreach inst [get_cells -quiet {eco_clk_* eco_scan_delay_*}] {
    foreach pin [get_pins -of_objects $inst] {
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] } {
        dict set changed [get_full_name $net] 1
      }
    }
  }
  set kept [file rootname $spef]_clock.spef
  eco_clock_filter_spef $spef $kept [dict keys $changed]
  log_cmd read_spef $kept
  utl::info FLW 983 "[dict size $changed] clock nets changed and keep their estimates"
}

# A copy of a SPEF without the given nets
proc eco_clock_filter_spef { from to nets } {
  set drop [dict create]
  foreach net $nets {
    dict set drop $net 1
  }
  set in [open $from]
  set out [open $to w]
  set names [dict create]
  set skip 0
  set dropped 0
  while { [gets $in line] >= 0 } {
    if { $skip } {
      if { [string match {\*END*} $line] } {
        set skip 0
      }
      continue
    }
    if { [regexp {^\*([0-9]+) (\S+)$} $line -> index name] } {
      dict set names "*$index" [string map {\\ ""} $name]
    } elseif { [regexp {^\*D_NET (\S+) } $line -> ref] } {
      set name [expr { [dict exists $names $ref] ? [dict get $names $ref] : [string map {\\ ""} $ref] }]
      if { [dict exists $drop $name] } {
        set skip 1
        incr dropped
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  utl::info FLW 984 "$dropped of [llength $nets] changed nets taken out of $from; the others are new"
}

# Spread of the core_clk sinks by kind, and fab_clk's registers
proc eco_clock_summary { } {
  global eco_clock_view eco_clock_lead
  lassign [eco_clock_tree] sinks nodes
  set arrivals [eco_clock_predicted $sinks]
  set kinds [dict create]
  dict for {pin arrival} $arrivals {
    dict lappend kinds [lindex [dict get $sinks $pin] 0] $arrival
  }
  dict for {kind values} $kinds {
    utl::info FLW 978 [format "core_clk %s sinks: %d from %.1f to %.1f ps, mean %.1f" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [eco_clock_mean $values]]
  }
  set fab {}
  foreach pin [get_pins -of_objects [get_cells u_ahb.*] -filter "is_clock"] {
    set arrival [top_clock_arrival [get_full_name $pin] fab_clk]
    if { $arrival ne "" } {
      lappend fab $arrival
    }
  }
  if { [llength $fab] } {
    utl::info FLW 979 [format "fab_clk registers: %d from %.1f to %.1f ps" [llength $fab] \
      [tcl::mathfunc::min {*}$fab] [tcl::mathfunc::max {*}$fab]]
  }
}
