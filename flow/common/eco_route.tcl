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
#
# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch: run release-7's top ECO stopped so on the
# scan enable of u_engine.u_merge.g_leaf[2].u_node.q1_event[77], 20 % into
# its first round, as the partition's route repair had on release-6. The
# router's output is then read for the pin, its net's wire is ripped up and
# routed again by the global router's incremental mode, and the detailed
# router runs again, up to ECO_ROUTE_ATTEMPTS (4) runs. Any other error,
# the same pin twice, or the last attempt's stop is an error.
# The rerun does not start where the stopped run did: on run release-7's
# top its first round ended with 8,129 violations (release-5's first round
# ended near 424), and it stopped after 64 rounds with 25 shorts; on
# release-6's partition (trial rt-3) the rerun's first round ended with
# 15,109 against 685. A rerun from the database as it stood before the
# router, in a session of its own, started from 685 in trial rt-2.
proc eco_detailed_route { tag id message } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_route_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  set attempts [expr { [env_var_exists_and_non_empty ECO_ROUTE_ATTEMPTS] ? $::env(ECO_ROUTE_ATTEMPTS) : 4 }]
  set block [ord::get_db_block]
  set pins {}
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$route_args } error]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { ![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin] } {
      error $error
    }
    if { [lsearch -exact $pins $pin] >= 0 } {
      utl::error FLW 1010 "$tag route: pin $pin has no access point again after its net was routed again."
    }
    if { $attempt >= $attempts } {
      utl::error FLW 1011 "$tag route: $attempts attempts stopped with DRT-1231, the last on $pin."
    }
    lappend pins $pin
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 1012 "$tag route: pin $pin of DRT-1231 has no net in the database."
    }
    set net [$iterm getNet]
    utl::warn FLW 1013 "$tag route: attempt $attempt stopped with DRT-1231 on $pin; net [$net getName] is routed again first."
    log_cmd global_route -start_incremental
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    log_cmd global_route -end_incremental
  }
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
