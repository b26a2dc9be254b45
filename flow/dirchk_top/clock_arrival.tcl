# ============================================================================
# clock_arrival.tcl        Clock arrival at a pin, for the ECO stage
# ============================================================================

# cts_post.tcl holds the same procedure. It keeps its own copy until the tree
# stage next changes, since any edit to it rebuilds the tree and the routing
# that the ECO stage starts from.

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
