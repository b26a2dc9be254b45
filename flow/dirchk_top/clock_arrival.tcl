# ============================================================================
# clock_arrival.tcl        Clock arrival at a pin, for the ECO stage
# ============================================================================

# cts_post.tcl holds the same procedure top_clock_arrival. It keeps its own
# copy until the tree stage next changes, since any edit to it rebuilds the
# tree and the routing that the ECO stage starts from.

# Latest arrival of a clock's rising edge at a pin, in ps, counted from the
# edge at its source. The arrivals are valid once the clocks are propagated.
proc top_clock_arrival { pin_name clock_name } {
  set latest ""
  dict for {scene times} [top_clock_paths $pin_name $clock_name max] {
    set time [tcl::mathfunc::max {*}$times]
    if { $latest == "" || $time > $latest } {
      set latest $time
    }
  }
  return $latest
}

# Arrival of a clock's rising edge at a pin in ps at each loaded scene,
# midway between its early and its late path, as the project's clock checks
# take it: {scene ps ...}
proc top_clock_arrivals { pin_name clock_name } {
  set early [top_clock_paths $pin_name $clock_name min]
  set late [top_clock_paths $pin_name $clock_name max]
  set found [dict create]
  dict for {scene times} $late {
    if { [dict exists $early $scene] } {
      dict set found $scene [expr { ([tcl::mathfunc::min {*}[dict get $early $scene]] \
                                      + [tcl::mathfunc::max {*}$times]) / 2.0 }]
    }
  }
  return $found
}

# {scene {ps ...}}: the arrivals of the clock's rising edge at the pin on
# the early (min) or late (max) side, by scene
proc top_clock_paths { pin_name clock_name side } {
  # A full update: after replace_cell, sta::find_timing_cmd 0 left the
  # clock arrivals stale.
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set clock [sta::find_clock $clock_name]
  set found [dict create]
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp "^\\S+ (\\S+) \\S+ $clock_name \\^ \\(clock" [$path tag] -> scene] } {
      continue
    }
    dict lappend found $scene [sta::time_sta_ui [expr { [$path arrival] - [$clock time rise] }]]
  }
  $paths finish
  return $found
}
