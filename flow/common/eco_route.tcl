# ============================================================================
# eco_route.tcl            Detailed route and fill after an ECO's edits
# ============================================================================

# Shared by the top's eco.tcl and eco_touch.tcl and by route_repair.tcl,
# which source it. Each calls eco_detailed_route once the global router has
# routed the changed nets (global_route -end_incremental), and eco_fill
# before it writes the result.

# The detailed router with the flow's own options, on a database whose
# unchanged nets keep their wires. TAG names the marker report
# (REPORTS_DIR/TAG_route_drc.rpt); ID and MESSAGE are the error raised when
# a net is left unrouted.
proc eco_detailed_route { tag id message } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_route_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  log_cmd detailed_route {*}$route_args
  if { ![design_is_routed] } {
    utl::error FLW $id $message
  }
}

# Filler and decap cells in the gaps, then the supply connections of every
# cell.
proc eco_fill { } {
  log_cmd filler_placement $::env(FILL_CELLS)
  log_cmd check_placement
  global_connect
}
