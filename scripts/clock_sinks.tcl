# ============================================================================
# clock_sinks.tcl          Clock arrival at every sink, in ps
# ============================================================================

# A sink is a register clock pin, an SRAM clock pin or a partition's clock
# pin (where the partition is an abstract). Its arrival is taken midway
# between its early and late rise, which cancels the SDC's symmetric derates.
# Every sink is a rising-edge pin on a buffered tree, so an inverted branch
# would read half a period late and fail its limit.
proc sink_kind {cell} {
  set reference [get_property $cell ref_name]
  if {[string match fakeram* $reference]} {
    return macro
  }
  if {$reference eq "dirchk_port"} {
    return partition
  }
  return register
}

# {clock {instance {pin arrival kind}}}, and the sinks left out
proc clock_sinks {} {
  set sinks {}
  set skipped {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set late   [get_property $pin arrival_max_rise]
    set early  [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
      lappend skipped [get_full_name $pin]
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set sinks [get_name $clocks] [get_full_name $cell] \
      [list [get_full_name $pin] [expr {($late + $early) / 2.0}] [sink_kind $cell]]
  }
  return [list $sinks $skipped]
}

# {latest earliest count latest_pin earliest_pin} over the given kinds
proc sink_spread {sinks clock kinds} {
  set latest ""
  set earliest ""
  set count 0
  dict for {cell entry} [dict get $sinks $clock] {
    lassign $entry pin arrival kind
    if {$kind ni $kinds} {
      continue
    }
    incr count
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
  }
  if {!$count} {
    return {}
  }
  return [list [lindex $latest 0] [lindex $earliest 0] $count [lindex $latest 1] [lindex $earliest 1]]
}

# Worst difference in ps between the capture and launch sinks of the timed
# paths from one clock to another, with the count of register pairs.
proc crossing_skew {sinks from to kinds} {
  set worst 0.0
  set pairs {}
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
              -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint]
  foreach end $ends {
    set launch  [get_full_name [get_cells -of_objects [[[$end path] start_path] pin]]]
    set capture [get_full_name [get_cells -of_objects [$end pin]]]
    if {![dict exists $sinks $from $launch] || ![dict exists $sinks $to $capture]} {
      continue
    }
    lassign [dict get $sinks $from $launch] - launch_arrival launch_kind
    lassign [dict get $sinks $to $capture] - capture_arrival capture_kind
    if {$launch_kind ni $kinds || $capture_kind ni $kinds} {
      continue
    }
    dict set pairs "$launch $capture" 1
    set worst [expr {max($worst, abs($capture_arrival - $launch_arrival))}]
  }
  return [list $worst [dict size $pairs]]
}

# Lead in ps of each SRAM clock pin over the mean arrival of its bank's
# registers, or nothing when a bank or one of its SRAMs is not found.
proc sram_leads {sinks} {
  if {![dict exists $sinks core_clk]} {
    return {}
  }
  set leads {}
  foreach bank {0 1 2 3} {
    set prefix "u_engine.g_bank\[$bank\].u_bank."
    set total 0.0
    set count 0
    set srams {}
    dict for {cell entry} [dict get $sinks core_clk] {
      lassign $entry pin arrival kind
      set name [string map {\\ ""} $cell]
      if {$kind eq "register" && [string first $prefix $name] == 0} {
        set total [expr {$total + $arrival}]
        incr count
      } elseif {$kind eq "macro" && [regexp "^(u_dir_b${bank}_s\[01\]|u_pend_b${bank})\\." $name]} {
        lappend srams $name $arrival
      }
    }
    if {!$count || [llength $srams] != 6} {
      puts "note: bank $bank has $count registers and [expr {[llength $srams] / 2}] of its 3 SRAM clock pins"
      return {}
    }
    set mean [expr {$total / $count}]
    puts [format "note: bank %d registers at %.1f ps on average, SRAM pins at %s ps" $bank $mean \
            [join [lmap {name arrival} $srams {format %.1f $arrival}] ", "]]
    foreach {name arrival} $srams {
      lappend leads [expr {$mean - $arrival}]
    }
  }
  return $leads
}

# One summary line; a missing value fails, and so does every figure of a
# run that could not judge it.
proc report_figure {name value relation limit {judged 1}} {
  if {$value eq ""} {
    puts "CHECK $name - $relation$limit FAIL"
    return 0
  }
  set pass [expr "$judged && $value $relation $limit"]
  puts [format "CHECK %s %.1f %s%s %s" $name $value $relation $limit [expr {$pass ? "PASS" : "FAIL"}]]
  return $pass
}
