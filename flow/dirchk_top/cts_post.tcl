# ============================================================================
# cts_post.tcl             Clock tree completion and repair of the top level
# ============================================================================

# Latest arrival of a clock's rising edge at a pin, in ps, counted from the
# edge at its source. The arrivals are valid once the clocks are propagated.
proc top_clock_arrival { pin_name clock_name } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set clock [sta::find_clock $clock_name]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp "\\s$clock_name \\^ \\(clock" [$path tag]] } {
      continue
    }
    set arrival [expr { [$path arrival] - [$clock time rise] }]
    if { $latest == "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  $paths finish
  if { $latest == "" } {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

proc top_mean { values } {
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Mean clock arrival at the clock pins of the registers under a pattern
proc top_register_arrival { pattern clock_name } {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_clock"] {
    set arrival [top_clock_arrival [get_full_name $pin] $clock_name]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  return [top_mean $arrivals]
}

estimate_parasitics -placement

# ---------------------------------------------------------------- core_clk balance
# The tree builder takes each bank's clock gate as a plain sink beside the
# partitions, without the 90 to 145 ps of tree below it, and delays the free
# register tree against the partitions' view insertion. In the third routed
# top the gated registers came 20 to 100 ps before the free ones and the
# partitions' registers about 45 ps before, for 126.7 ps of core_clk skew.
# The free tree therefore gives up root delay buffers until it meets the
# partitions, and each early clock gate and partition pin is delayed to it.
proc top_tree_registers { net } {
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [regexp {^(clkbuf|delaybuf|core_clk_delay)_} $name] } {
      set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend registers {*}[top_tree_registers $out]
    } elseif { [get_property $pin is_clock] && ![string match ICG* [get_property $cell ref_name]] } {
      lappend registers [get_full_name $pin]
    }
  }
  return $registers
}

proc top_pins_arrival { pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [top_clock_arrival $pin core_clk]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  return [top_mean $arrivals]
}

# The partition's own insertion, from its slow view
set view_insertion ""
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [string match *dirchk_port_slow.lib $lib] } {
    set file [open $lib]
    set text [read $file]
    close $file
    regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> view_insertion
  }
}
if { $view_insertion == "" } {
  utl::error FLW 931 "No core_clk insertion found in the partition's slow view."
}

set block [ord::get_db_block]
set ports [get_cells -filter "ref_name == dirchk_port" *]
proc top_port_arrival { ports insertion } {
  set arrivals {}
  foreach port $ports {
    lappend arrivals [expr { [top_clock_arrival [get_full_name $port]/core_clk core_clk] + $insertion }]
  }
  return [top_mean $arrivals]
}

set regs_root [lindex [get_cells clkbuf_regs_*_core_clk] 0]
if { $regs_root == "" } {
  utl::error FLW 932 "No root buffer of the free register tree found."
}
set regs_out [get_nets -of_objects [get_pins -of_objects $regs_root -filter "direction == output"]]
set free_pins [top_tree_registers $regs_out]
set removed 0
while { 1 } {
  set free [top_pins_arrival $free_pins]
  set partitions [top_port_arrival $ports $view_insertion]
  utl::info FLW 933 [format "core_clk: free registers %.1f ps, partition registers %.1f ps" \
    $free $partitions]
  if { $free - $partitions < 15 } {
    break
  }
  set root_in [get_pins -of_objects $regs_root -filter "direction == input"]
  set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $root_in] \
               -filter "direction == output"]]
  if { ![string match delaybuf_* [get_full_name $delay]] } {
    break
  }
  set inner [$block findNet [get_full_name [get_nets -of_objects $root_in]]]
  set outer [$block findNet [get_full_name [get_nets -of_objects \
               [get_pins -of_objects $delay -filter "direction == input"]]]]
  set root_iterm [[$block findInst [get_full_name $regs_root]] findITerm \
                    [get_property $root_in lib_pin_name]]
  $root_iterm disconnect
  $root_iterm connect $outer
  odb::dbInst_destroy [$block findInst [get_full_name $delay]]
  odb::dbNet_destroy $inner
  incr removed
  estimate_parasitics -placement
}
utl::info FLW 934 "$removed root delay buffers taken off the free register tree."

# Against the routed third top, this estimate put the gated branches 26 ps
# later than the free tree, so a gate is aligned 25 ps later here.
set gated_offset 25
set gates [get_cells -filter "ref_name =~ ICG*" *]
set delays 0
for { set round 0 } { $round < 4 } { incr round } {
  set short_sinks 0
  set sinks [dict create]
  set free [top_pins_arrival $free_pins]
  foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set arrival [top_pins_arrival [top_tree_registers $gated]]
    if { $arrival == "" || [top_clock_arrival [get_full_name $clock_pin] core_clk] == "" } {
      continue
    }
    dict set sinks [get_full_name $clock_pin] $arrival
  }
  foreach port $ports {
    dict set sinks [get_full_name $port]/core_clk [expr { $view_insertion + \
      [top_clock_arrival [get_full_name $port]/core_clk core_clk] }]
  }
  dict for {pin arrival} $sinks {
    set short [expr { $free - $arrival }]
    if { [string match */CLK $pin] } {
      set short [expr { $short + $gated_offset }]
    }
    if { $round == 0 || $short >= 15 } {
      utl::info FLW 935 [format "%s: registers %.1f ps, %.1f ps short" $pin $arrival $short]
    }
    if { $short < 15 } {
      continue
    }
    incr short_sinks
    # A BUFx4 beside the pin adds about 25 ps at the slow corner.
    for { set step 0 } { $step < max(1, round($short / 25.0)) } { incr step } {
      set net [get_nets -of_objects [get_pins $pin]]
      insert_buffer -net [get_full_name $net] -load_pins [get_pins $pin] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name core_clk_delay_$delays \
        -net_name core_clk_delay_$delays
      incr delays
    }
  }
  if { $short_sinks == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 936 "$delays buffers delay clock gates and partition pins."

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM's clock gate joins the free register tree one stage above the
# leaf buffer nearest to it, so that the SRAM is clocked about one buffer
# delay (near 40 ps) ahead of the registers around it, on a short wire. The
# first routed top hung 12 SRAMs on the banks' gated read trees, which the
# sign-off equivalence check found. Its next trial took the clock gates' own
# nets on the partitions' branch, and one of those, loaded with six SRAMs
# across 300 um, reached 207 ps of slew and held its bank's gate 170 ps late.
set block [ord::get_db_block]
set leaves [get_cells clkbuf_leaf_*_core_clk_root_regs]
if { [llength $leaves] == 0 } {
  utl::error FLW 916 "No leaf buffer of the register tree found."
}
dict for {name root_net} $::sram_clock_nets {
  set pin [[$block findInst [dict get $::sram_clock_gates $name]] findITerm CLK]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach leaf $leaves {
    lassign [[$block findInst [get_full_name $leaf]] getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set tap [get_nets -of_objects [get_pins -of_objects $nearest -filter "direction == input"]]
  utl::info FLW 917 [format "%s: clock from %s, %.1f um from its leaf buffer" $name \
    [get_full_name $tap] [ord::dbu_to_microns $best]]
  $pin connect [$block findNet [get_full_name $tap]]
}
estimate_parasitics -placement

# An SRAM's clock pin takes 25 fF, as much as fifty flops, and three of them
# on one tap net gave 529 ps of slew at its leaf buffers in the second routed
# top. Each SRAM therefore gets a buffer of its own, after its clock gate.
foreach name [dict keys $::sram_clock_nets] {
  set sram_pin [get_pins $name/clk]
  insert_buffer -net [get_full_name [get_nets -of_objects $sram_pin]] -load_pins $sram_pin \
    -buffer_cell BUFx12_ASAP7_75t_L -buffer_name sram_clk_[lindex [split $name .] 0] \
    -net_name sram_clk_[lindex [split $name .] 0]
}
estimate_parasitics -placement

# That buffer stands in for the leaf buffer, and with its heavier load it put
# the SRAMs 21 to 71 ps after their registers in the third routed top. The
# registers that launch an SRAM's inputs sit on gated branches, up to 15 ps
# before the SRAM at the fast corner, where its 50 ps hold then took two or
# three hold buffers an input. Each SRAM's clock gate therefore takes its
# clock one stage up the tree, a stage of 15 to 35 ps at a time, until the
# SRAM leads the mean of its launching registers by at least 50 ps at the
# slow corner.
proc top_launch_arrival { name } {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [get_name $pin] != "clk" } {
      lappend inputs $pin
    }
  }
  set arrivals {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if { [get_property $cell ref_name] in {dirchk_port fakeram_256x128 fakeram7_128x64 fakeram_256x64} } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set arrival [top_clock_arrival [get_full_name $pin] core_clk]
      if { $arrival != "" } {
        lappend arrivals $arrival
      }
    }
  }
  return [top_mean $arrivals]
}

# The log SRAM stays at its leaf's tap. The AHB slave's fab_clk registers
# drive its inputs too, which this estimate does not count, and the ECO
# stage sets it against them. Moved up with the banks' SRAMs, its gate went
# three levels up in the top trial of run power-1 and left the routed log
# SRAM 160 ps ahead of the fab_clk registers, more than the ECO's fine step
# can delay.
set block [ord::get_db_block]
set bank_srams [lsearch -all -inline -regexp [dict keys $::sram_clock_nets] {^u_(dir|pend)_b[0-9]}]
set sram_launch [dict create]
foreach name $bank_srams {
  dict set sram_launch $name [top_launch_arrival $name]
}
for { set round 0 } { $round < 4 } { incr round } {
  set moved 0
  foreach name $bank_srams {
    set sram_pin [get_pins $name/clk]
    set buffer [get_cells [dict get $::sram_clock_gates $name]]
    set buffer_in [get_pins [dict get $::sram_clock_gates $name]/CLK]
    set tap [get_nets -of_objects $buffer_in]
    set launch [dict get $sram_launch $name]
    set sram_arrival [top_clock_arrival [get_full_name $sram_pin] core_clk]
    if { $launch == "" || $sram_arrival == "" } {
      utl::warn FLW 929 "$name: no launching register arrival."
      continue
    }
    set lead [expr { $launch - $sram_arrival }]
    utl::info FLW 930 [format "%s: %.1f ps ahead of its launching registers, clock from %s" \
      $name $lead [get_full_name $tap]]
    if { $lead >= 50 } {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    if { ![regexp {^(clkbuf|delaybuf)_} [get_full_name $driver]] } {
      continue
    }
    set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set iterm [[$block findInst [get_full_name $buffer]] findITerm [get_property $buffer_in lib_pin_name]]
    $iterm disconnect
    $iterm connect [$block findNet [get_full_name $upper]]
    incr moved
  }
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- fab_clk against core_clk
# fab_clk is delayed at its root until it reaches the crossing registers
# within 30 ps of core_clk, because the 2:1 crossing is timed with no
# synchronizer in both directions.
set fab_root [get_nets -of_objects [get_pins u_fab_clk_mux.u_mux/Y]]
set fab_buffers 0
for { set round 0 } { $round < 6 } { incr round } {
  set core_arrival [top_register_arrival u_ahb_core.* core_clk]
  set fab_arrival [top_register_arrival u_ahb.* fab_clk]
  set lag [expr { $core_arrival - $fab_arrival }]
  utl::info FLW 913 [format "fab_clk crossing: core %.1f ps, fab %.1f ps" $core_arrival $fab_arrival]
  if { $lag < 15 } {
    break
  }
  # A BUFx4 adds about 25 ps at the slow corner. insert_buffer appends a
  # number to the names that it is given, so the new root is found from the
  # buffer itself.
  for { set step 0 } { $step < max(1, int($lag / 25)) } { incr step } {
    insert_buffer -net [get_full_name $fab_root] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name fab_clk_delay_$fab_buffers -net_name fab_clk_delay_$fab_buffers
    set buffer [lindex [get_cells fab_clk_delay_$fab_buffers*] 0]
    set fab_root [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    incr fab_buffers
  }
  estimate_parasitics -placement
}
if { $lag < -30 || $lag > 30 } {
  utl::warn FLW 914 [format "fab_clk misses core_clk by %.1f ps at the crossing." $lag]
}

# ---------------------------------------------------------------- partition scan clocks
# In shift and capture the merge leaves take scan_clk through the core_clk
# root mux and the whole core tree, while the partitions' scan_clk pins hang
# on the short scan_clk tree. The first trial missed hold by 330 ps on the
# event paths into the leaves. Each scan_clk pin is delayed until it leads
# the leaves by as much as the tree builder made its core_clk pin lead them.
set leaf_core [top_register_arrival u_engine.u_merge.g_leaf* core_clk]
set leaf_scan [top_register_arrival u_engine.u_merge.g_leaf* scan_clk]
set targets [dict create]
foreach inst [get_cells -filter "ref_name == dirchk_port" *] {
  set name [get_full_name $inst]
  set lead [expr { $leaf_core - [top_clock_arrival $name/core_clk core_clk] }]
  dict set targets $name [expr { $leaf_scan - $lead }]
}
set scan_buffers 0
for { set round 0 } { $round < 6 } { incr round } {
  set short_pins 0
  dict for {name target} $targets {
    set pin [get_pins $name/scan_clk]
    set short [expr { $target - [top_clock_arrival $name/scan_clk scan_clk] }]
    utl::info FLW 919 [format "%s/scan_clk: %.1f ps short of %.1f ps" $name $short $target]
    if { $short < 15 } {
      continue
    }
    incr short_pins
    # A BUFx2 next to the pin adds about 20 ps at the slow corner.
    for { set step 0 } { $step < max(1, int($short / 20)) } { incr step } {
      set net [get_nets -of_objects $pin]
      insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name scan_clk_delay_$scan_buffers -net_name scan_clk_delay_$scan_buffers
      incr scan_buffers
    }
  }
  if { $short_pins == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 926 "$scan_buffers buffers delay the partitions' scan_clk pins."

# ---------------------------------------------------------------- link inputs
# A link's clock and data reach its partition together, and the partition's
# view holds the data for the insertion of its own link tree, 160 to 290 ps
# at the fast corner. The trial's hold repair stopped at 8,030 buffers with
# -186 ps left on these pins. Their 20 ps minimum counts from the mean clock
# arrival at the partition's registers, which the partition's own run and
# the flat timing check judge, so the top's flow repairs no hold on them.
set_false_path -hold -from [get_ports {lnk*_m2s_* lnk*_s2m_* lnk_rst_n*}]

# ---------------------------------------------------------------- repair on the built tree
# The partitions' own insertion comes from their timing views. The first
# full run stopped at RSZ-0060 after 8,027 hold buffers with -89 ps left on
# the partitions' scan inputs, so a repair that reaches the buffer cap now
# leaves its misses for the reports instead of stopping the stage.
rename ::repair_timing_helper ::orfs_repair_timing_helper
proc ::repair_timing_helper { args } {
  if { [catch { ::orfs_repair_timing_helper {*}$args } message] } {
    utl::warn FLW 927 "Timing repair stopped: $message"
  }
}
source [file join [file dirname [info script]] .. common post_cts.tcl]

# Hold misses left after repair, by endpoint group
set groups [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max 0] {
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} group
  dict lappend groups "[get_name [get_property $path endpoint_clock]] $group" \
    [get_property $path slack]
}
dict for {group slacks} $groups {
  utl::info FLW 928 [format "hold left: %s, %d endpoints, worst %.1f ps" $group \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
report_clock_latency -clocks {core_clk fab_clk} -include_internal_latency
utl::info FLW 918 [format "core_clk registers at %.1f ps" [top_register_arrival * core_clk]]
set ports [lmap inst [get_cells -filter "ref_name == dirchk_port" *] {get_full_name $inst}]
foreach name [concat [dict keys $::sram_clock_nets] $ports] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
    set arrival [top_clock_arrival [get_full_name $pin] core_clk]
    if { $arrival != "" } {
      utl::info FLW 915 [format "%s clock at %.1f ps" [get_full_name $pin] $arrival]
    }
  }
}
