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
# 2. Every register and partition core_clk pin is given a target arrival at
#    each loaded corner: the latest mean arrival of one leaf net's
#    registers, a partition's pin counted with its view's insertion. Each
#    tree buffer whose whole subtree is early at every corner gets a buffer
#    after it, highest in the tree first, in rounds that measure again, so
#    that one buffer serves a whole branch. SRAM pins follow their branch.
# 2b. A fine step then sets each SRAM and partition clock pin on its own,
#    with a buffer chosen from every buffer cell by the arrival it gives:
#    bank SRAMs a lead over their bank's registers at every corner, the log
#    SRAM a place within the fab_clk registers' reach, partitions the target.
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
# edge at a pin over the loaded corners (the slow corner's); top_clock_arrivals
# PIN CLOCK: the arrival midway between early and late, at each corner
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
# Arrivals are taken at every loaded scene (the slow and the fast corner),
# midway between the early and the late path as the project's clock checks
# take them, and a need (how much later a sink may come) is counted in the
# slow corner's ps: the least, over the scenes, of the scene's need scaled by
# the ratio of the slow corner's target to the scene's. A branch is delayed
# only where it is early at every corner, since the tree's wires and cells
# do not scale alike from slow to fast (run top-eco-3: SRAM leads of 38.8 ps
# at the slow corner came to 17.5 ps at the fast one).

proc eco_clock_scene_names { } {
  set names {}
  foreach scene [sta::scenes] {
    if { [catch { $scene name } name] } {
      set name $scene
    }
    lappend names $name
  }
  return $names
}

# The partition's own core_clk insertion at each scene, midway between the
# minimum and maximum clock tree paths of that scene's view
proc eco_clock_view_insertion { } {
  set views [dict create]
  foreach scene [eco_clock_scene_names] {
    set var [string toupper $scene]_LIB_FILES
    set files [expr { [info exists ::env($var)] ? $::env($var) : {} }]
    foreach lib $files {
      if { ![string match *dirchk_port_${scene}.lib $lib] } {
        continue
      }
      set file [open $lib]
      set text [read $file]
      close $file
      set paths {}
      foreach kind {min max} {
        set pattern [format {pin\("core_clk"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
        if { [regexp $pattern $text -> insertion] } {
          lappend paths $insertion
        }
      }
      if { [llength $paths] == 2 } {
        dict set views $scene [eco_clock_mean $paths]
      }
    }
    if { ![dict exists $views $scene] } {
      utl::error FLW 972 "No core_clk insertion found in the partition's $scene view ($var)."
    }
  }
  return $views
}

# The bank of a bank SRAM's clock pin, or "" for another SRAM (the log)
proc eco_clock_bank { pin } {
  if { [regexp {^u_(?:dir_b([0-3])_s[01]|pend_b([0-3]))\.} $pin -> a b] } {
    return "$a$b"
  }
  return ""
}

# {pin {scene ps}} of every sink, a partition's core_clk pin counted with
# its view's insertion
proc eco_clock_sink_arrivals { sinks } {
  global eco_clock_view
  set arrivals [dict create]
  dict for {pin entry} $sinks {
    set times [top_clock_arrivals $pin core_clk]
    if { ![dict size $times] } {
      continue
    }
    if { [lindex $entry 0] eq "partition" } {
      set times [dict map {scene time} $times { expr { $time + [dict get $eco_clock_view $scene] } }]
    }
    dict set arrivals $pin $times
  }
  return $arrivals
}

# Extracted arrival plus the change of the estimated one, at each scene
proc eco_clock_predict { pin now } {
  global eco_clock_routed eco_clock_estimated
  if { ![dict exists $eco_clock_routed $pin] || ![dict exists $eco_clock_estimated $pin] } {
    return {}
  }
  set routed [dict get $eco_clock_routed $pin]
  set estimated [dict get $eco_clock_estimated $pin]
  set predicted [dict create]
  dict for {scene time} $now {
    if { [dict exists $routed $scene] && [dict exists $estimated $scene] } {
      dict set predicted $scene [expr { [dict get $routed $scene] + $time - [dict get $estimated $scene] }]
    }
  }
  return $predicted
}

proc eco_clock_predicted { sinks } {
  set predicted [dict create]
  dict for {pin now} [eco_clock_sink_arrivals $sinks] {
    set times [eco_clock_predict $pin $now]
    if { [dict size $times] } {
      dict set predicted $pin $times
    }
  }
  return $predicted
}

# {target {scene ps} banks {bank {scene ps}}}: per scene the latest mean of
# one leaf net's registers, and each bank's mean register arrival
proc eco_clock_goals { sinks arrivals } {
  set leaves [dict create]
  set banks [dict create]
  dict for {pin times} $arrivals {
    lassign [dict get $sinks $pin] kind net
    if { $kind ne "register" } {
      continue
    }
    dict for {scene time} $times {
      dict lappend leaves $scene $net $time
    }
    if { [regexp {^u_engine\.g_bank\[([0-3])\]\.u_bank\.} [string map {\\ ""} $pin] -> bank] } {
      dict for {scene time} $times {
        dict lappend banks $bank $scene $time
      }
    }
  }
  set target [dict create]
  dict for {scene pairs} $leaves {
    set by_net [dict create]
    foreach {net time} $pairs {
      dict lappend by_net $net $time
    }
    set means {}
    dict for {net values} $by_net {
      lappend means [list [format %.1f [eco_clock_mean $values]] $net [llength $values]]
    }
    set means [lsort -real -decreasing -index 0 $means]
    utl::info FLW 981 "core_clk leaf nets at $scene: [llength $means], latest [lrange $means 0 2], earliest [lrange $means end-2 end]"
    dict set target $scene [lindex $means 0 0]
  }
  set bank_means [dict create]
  dict for {bank pairs} $banks {
    set by_scene [dict create]
    foreach {scene time} $pairs {
      dict lappend by_scene $scene $time
    }
    dict for {scene values} $by_scene {
      dict set bank_means $bank $scene [eco_clock_mean $values]
    }
  }
  return [dict create target $target banks $bank_means]
}

# Scale of each scene's ps to the slow corner's, from the first targets
proc eco_clock_set_scale { target } {
  global eco_clock_scale eco_clock_reference
  set eco_clock_reference ""
  dict for {scene time} $target {
    if { $eco_clock_reference eq "" || $time > [dict get $target $eco_clock_reference] } {
      set eco_clock_reference $scene
    }
  }
  set eco_clock_scale [dict map {scene time} $target {
    expr { [dict get $target $eco_clock_reference] / $time }
  }]
}

# How much later a register or partition pin may come, in the slow corner's
# ps, the least over the scenes. SRAM pins get no need here: they follow the
# branch above them, and the fine step sets each one.
proc eco_clock_needs { sinks arrivals target } {
  global eco_clock_scale
  set needs [dict create]
  dict for {pin times} $arrivals {
    if { [lindex [dict get $sinks $pin] 0] eq "macro" } {
      continue
    }
    set need ""
    dict for {scene time} $times {
      set scaled [expr { ([dict get $target $scene] - $time) * [dict get $eco_clock_scale $scene] }]
      if { $need eq "" || $scaled < $need } {
        set need $scaled
      }
    }
    dict set needs $pin $need
  }
  return $needs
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
# buffer at each partition pin that is still early.
proc eco_clock_round { round step target } {
  global eco_clock_added eco_clock_reference
  lassign [eco_clock_tree] sinks nodes
  set needs [eco_clock_needs $sinks [eco_clock_predicted $sinks] $target]
  lassign [eco_clock_node_needs $sinks $nodes $needs] node_needs children net_driver
  set early [dict size [dict filter $needs script {pin need} {expr { $need >= $step }}]]
  utl::info FLW 974 [format "core_clk balance, round %d: target %s ps, %d of %d sinks a step or more early" \
    $round [dict map {scene time} $target {format %.1f $time}] $early [dict size $needs]]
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
      # A partition pin takes a whole buffer's delay here and the rest in
      # the fine step: at 0.6 steps, pins came up to 17 ps late (a trial of
      # this step on the routed top of run release-1).
      if { [dict get $needs $pin] >= 1.4 * $step } {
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

# ---------------------------------------------------------------- 2b. fine step
# The SRAM and partition clock pins, one at a time, each with its window at
# every scene {scene {low preferred high}}:
# - a bank SRAM leads its bank's mean register arrival by ECO_SRAM_LEAD_MIN
#   to ECO_SRAM_LEAD_MAX, preferably by their middle;
# - the log SRAM, which the AHB slave's fab_clk registers write and address,
#   comes within ECO_CROSS_WINDOW of every fab_clk register, preferably
#   ECO_LOG_LEAD before the register target, so that its inputs keep some
#   of the hold that a lead gives;
# - a partition's core_clk pin brings the view's registers to the register
#   target, within ECO_PORT_WINDOW.
# The buffer that drives the pin alone is first tried in other cells; then
# up to three buffers are put in front of the pin, one at a time, each tried
# in twelve cells (four drives in each threshold voltage), and the cell that
# leaves the sink nearest its preferred arrival, a window miss counted ten
# times, is kept; none is kept if none improves the sink.
proc eco_clock_windows { sinks arrivals goals settings } {
  global eco_clock_fab eco_clock_reference
  set target [dict get $goals target]
  set banks [dict get $goals banks]
  set windows [dict create]
  dict for {pin entry} $sinks {
    set kind [lindex $entry 0]
    if { $kind eq "register" || ![dict exists $arrivals $pin] } {
      continue
    }
    set window [dict create]
    dict for {scene time} $target {
      if { $kind eq "partition" } {
        # The partitions share one view, so pins that agree at the slow
        # corner agree at the fast one too; there the view scales apart
        # from the top's tree, and only a wide window holds.
        set spread [dict get $settings port_window]
        if { $scene eq $eco_clock_reference } {
          dict set window $scene [list [expr { $time - $spread }] $time [expr { $time + $spread }]]
        } else {
          dict set window $scene [list [expr { $time - 3 * $spread }] "" [expr { $time + 3 * $spread }]]
        }
        continue
      }
      set bank [eco_clock_bank $pin]
      if { $bank ne "" } {
        set mean [dict get $banks $bank $scene]
        set low_lead [dict get $settings lead_min]
        set high_lead [dict get $settings lead_max]
        dict set window $scene [list [expr { $mean - $high_lead }] [expr { $mean - ($low_lead + $high_lead) / 2.0 }] \
                                  [expr { $mean - $low_lead }]]
        continue
      }
      set fab [dict get $eco_clock_fab $scene]
      set cross [dict get $settings cross_window]
      dict set window $scene [list [expr { [tcl::mathfunc::max {*}$fab] - $cross }] \
                                [expr { $time - [dict get $settings log_lead] }] \
                                [expr { [tcl::mathfunc::min {*}$fab] + $cross }]]
    }
    dict set windows $pin $window
  }
  return $windows
}

# Distance in the slow corner's ps of a sink's arrivals from its window
proc eco_clock_cost { times window } {
  global eco_clock_scale
  set cost 0.0
  dict for {scene time} $times {
    lassign [dict get $window $scene] low preferred high
    set scale [dict get $eco_clock_scale $scene]
    set miss [expr { max(0.0, $low - $time, $time - $high) }]
    set off [expr { $preferred eq "" ? 0.0 : abs($time - $preferred) }]
    set cost [expr { $cost + $scale * ($off + 10.0 * $miss) }]
  }
  return $cost
}

# The arrivals at a pin as the session now gives them, by scene
proc eco_clock_pin_now { pin } {
  return [dict get [eco_clock_sink_arrivals [dict create $pin [list [eco_clock_pin_kind $pin] ""]]] $pin]
}

proc eco_clock_pin_cost { pin window } {
  return [eco_clock_cost [eco_clock_predict $pin [eco_clock_pin_now $pin]] $window]
}

# {cell cost}: the best cell for the buffer that drives the pin, the buffer
# left in its own cell. replace_cell drops the estimated wires of the
# buffer's nets until the next estimate (a trial of this step on the routed
# top of run release-1: 31 ps at SS and 24 to 26 ps at FF at an SRAM pin,
# alike within 2 ps for each cell), and a new estimate and its full timing
# update take some 10 s. Each cell is therefore timed without those wires
# and corrected by the difference that the buffer's own cell shows.
proc eco_clock_best_cell { inst_name pin window cells } {
  set master [get_property [get_cells $inst_name] ref_name]
  set valid [eco_clock_pin_now $pin]
  set order [concat [lsearch -all -inline -not -exact $cells $master] [list $master]]
  set bare [dict create]
  foreach cell $order {
    replace_cell $inst_name $cell
    dict set bare $cell [eco_clock_pin_now $pin]
  }
  set best ""
  set best_cost ""
  dict for {cell times} $bare {
    set now [dict map {scene time} $times {
      expr { $time + [dict get $valid $scene] - [dict get $bare $master $scene] }
    }]
    set cost [eco_clock_cost [eco_clock_predict $pin $now] $window]
    if { $best_cost eq "" || $cost < $best_cost } {
      set best $cell
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

proc eco_clock_pin_kind { pin } {
  return [expr { [get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "dirchk_port" ? "partition" : "macro" }]
}

# The buffer cells tried: four drives in each threshold voltage that the
# session may use (all 36 took over a minute a pin)
proc eco_clock_buffer_cells { } {
  set barred [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {} }]
  set names {}
  foreach drive {x2 x4 x6f x12} {
    foreach cell [get_lib_cells -quiet */BUF${drive}_ASAP7_75t_*] {
      set name [get_name $cell]
      set used 1
      foreach pattern $barred {
        if { [string match $pattern $name] } {
          set used 0
        }
      }
      if { $used } {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Takes a trial buffer out again: its load pin back on its input net. The
# resizer's remove_buffers stopped here with EST-0104.
proc eco_clock_unbuffer { inst_name pin } {
  set inst [get_cells $inst_name]
  set input [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set output [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  disconnect_pin $output [get_pins $pin]
  connect_pin $input [get_pins $pin]
  delete_instance $inst
  delete_net $output
}

proc eco_clock_fine { windows } {
  global eco_clock_fine_added
  set cells [eco_clock_buffer_cells]
  utl::info FLW 985 "fine step: [llength $cells] buffer cells to try at [dict size $windows] pins"
  dict for {pin window} $windows {
    set cost [eco_clock_pin_cost $pin $window]
    set start $cost
    set kept {}
    # A buffer that drives this pin alone is first tried in the other
    # cells, which can also make the pin earlier.
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $driver] == 1 && [llength $loads] == 1 } {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      set master [get_property [get_cells $inst_name] ref_name]
      if { [lsearch -exact $cells $master] >= 0 } {
        lassign [eco_clock_best_cell $inst_name $pin $window $cells] best best_cost
        if { $best ne $master && $best_cost < $cost - 1.0 } {
          replace_cell $inst_name $best
          log_cmd estimate_parasitics -placement
          set now [eco_clock_pin_cost $pin $window]
          if { $now < $cost - 1.0 } {
            lappend kept "$master resized to $best"
            set cost $now
          } else {
            replace_cell $inst_name $master
            log_cmd estimate_parasitics -placement
          }
        } else {
          # The trials left the buffer in its own cell but its nets without
          # estimates, and the next insert_buffer stops with EST-0104 on
          # pending invalid parasitics (run defects-1, its first ECO pass).
          log_cmd estimate_parasitics -placement
        }
      }
    }
    for { set count 0 } { $count < 3 && $cost > 1.0 } { incr count } {
      set sta_pin [get_pins $pin]
      set name eco_clk_fine_$eco_clock_fine_added
      eco_clock_insert $name -net [get_full_name [get_nets -of_objects $sta_pin]] -load_pins $sta_pin \
        -buffer_cell [lindex $cells 0] -location [eco_pin_xy $sta_pin]
      incr eco_clock_fine_added
      set inst [get_cells -quiet ${name}_*]
      if { [llength $inst] != 1 } {
        utl::error FLW 986 "fine step: the buffer $name at $pin was not found once."
      }
      set inst_name [get_full_name $inst]
      log_cmd estimate_parasitics -placement
      lassign [eco_clock_best_cell $inst_name $pin $window $cells] best best_cost
      set now ""
      if { $best_cost < $cost - 1.0 } {
        replace_cell $inst_name $best
        # The resizer takes the trials as changes that the estimates must
        # see before the next edit (EST-0104 otherwise).
        log_cmd estimate_parasitics -placement
        set now [eco_clock_pin_cost $pin $window]
      }
      if { $now eq "" || $now >= $cost - 1.0 } {
        eco_clock_unbuffer $inst_name $pin
        log_cmd estimate_parasitics -placement
        break
      }
      lappend kept $best
      set cost $now
    }
    utl::info FLW 987 [format "fine step %s: cost %.1f -> %.1f ps with %s" $pin $start $cost \
      [expr { [llength $kept] ? [join $kept ", "] : "no buffer" }]]
  }
  log_cmd estimate_parasitics -placement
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

# {scene {ps ...}}: the AHB slave's fab_clk registers
proc eco_clock_fab_arrivals { } {
  set found [dict create]
  foreach pin [get_pins -of_objects [get_cells u_ahb.*] -filter "is_clock"] {
    dict for {scene time} [top_clock_arrivals [get_full_name $pin] fab_clk] {
      dict lappend found $scene $time
    }
  }
  return $found
}

proc eco_clock_balance { spef slew_limit step settings } {
  global eco_clock_view eco_clock_added eco_clock_fine_added eco_clock_routed eco_clock_estimated eco_clock_fab
  set eco_clock_view [eco_clock_view_insertion]
  utl::info FLW 988 "partition core_clk insertion by scene: $eco_clock_view"
  set eco_clock_added 0
  set eco_clock_fine_added 0
  # Extracted figures first, then the estimates that the edits are judged by
  lassign [eco_clock_tree] sinks nodes
  set slow_nets [eco_clock_slow_nets $slew_limit]
  set eco_clock_routed [eco_clock_sink_arrivals $sinks]
  set eco_clock_fab [eco_clock_fab_arrivals]
  set routed_ports [eco_clock_partition_arrivals]
  eco_clock_summary "routed" $eco_clock_routed
  log_cmd estimate_parasitics -placement
  set eco_clock_estimated [eco_clock_sink_arrivals $sinks]
  set estimated_ports [eco_clock_partition_arrivals]

  eco_clock_split $slow_nets
  lassign [eco_clock_tree] sinks nodes
  set target [dict get [eco_clock_goals $sinks [eco_clock_predicted $sinks]] target]
  eco_clock_set_scale $target
  for { set round 1 } { $round <= 12 } { incr round } {
    set inserted [eco_clock_round $round $step $target]
    utl::info FLW 975 "core_clk balance, round $round: $inserted buffers"
    if { !$inserted } {
      break
    }
    log_cmd estimate_parasitics -placement
  }

  # 2b. SRAM and partition pins, each against the figures after the rounds
  lassign [eco_clock_tree] sinks nodes
  set predicted [eco_clock_predicted $sinks]
  set goals [eco_clock_goals $sinks $predicted]
  dict set goals target $target
  eco_clock_fine [eco_clock_windows $sinks $predicted $goals $settings]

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
  utl::info FLW 977 "$eco_clock_added core_clk buffers, $eco_clock_fine_added fine-step trials and $scan_added scan_clk buffers inserted"
  lassign [eco_clock_tree] sinks nodes
  eco_clock_summary "predicted" [eco_clock_predicted $sinks]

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

# Spread of the core_clk sinks by kind, the SRAM leads and the fab_clk
# registers, at each scene
proc eco_clock_summary { label arrivals } {
  global eco_clock_fab
  lassign [eco_clock_tree] sinks nodes
  set goals [eco_clock_goals $sinks $arrivals]
  set kinds [dict create]
  set leads [dict create]
  dict for {pin times} $arrivals {
    set kind [lindex [dict get $sinks $pin] 0]
    dict for {scene time} $times {
      dict lappend kinds $scene $kind $time
    }
    if { $kind eq "macro" } {
      set bank [eco_clock_bank $pin]
      dict for {scene time} $times {
        if { $bank ne "" } {
          dict lappend leads $scene [format "%s %.1f" [lindex [split $pin .] 0] \
                                       [expr { [dict get $goals banks $bank $scene] - $time }]]
        } else {
          utl::info FLW 989 [format "%s, %s: %s at %.1f ps, fab_clk registers %.1f to %.1f ps" $label $scene $pin $time \
            [tcl::mathfunc::min {*}[dict get $eco_clock_fab $scene]] [tcl::mathfunc::max {*}[dict get $eco_clock_fab $scene]]]
        }
      }
    }
  }
  dict for {scene pairs} $kinds {
    set by_kind [dict create]
    foreach {kind time} $pairs {
      dict lappend by_kind $kind $time
    }
    dict for {kind values} $by_kind {
      utl::info FLW 978 [format "%s, %s: core_clk %s sinks: %d from %.1f to %.1f ps, mean %.1f" $label $scene $kind \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [eco_clock_mean $values]]
    }
  }
  dict for {scene values} $leads {
    utl::info FLW 979 "$label, $scene: SRAM leads over their banks' registers in ps: [join $values {, }]"
  }
}
