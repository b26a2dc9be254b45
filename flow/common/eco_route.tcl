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
# stop is an error here; drt_retry.sh then adds the pin to the stage's pin
# file and runs the script again in a session of its own, where
# eco_rip_listed_pins rips up the pin's net before the global router ends
# its incremental mode. (A rerun of the router in the stopped session, tried
# in commit 6ffcb34, started from the stopped router's state: 8,129
# violations after its first round on run release-7's top, where release-5's
# first ECO round ended near 424, and 15,109 against 685 on release-6's
# partition in trial rt-3.)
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

# The nets of the pins listed in ECO_RIP_PINS_FILE (one "instance/pin" a
# line, as DRT-1231 names them) lose their wires, so that the global router
# routes them again and the detailed router routes them from its guides.
# Called between global_route -start_incremental and -end_incremental.
# Returns the number of wires destroyed. A listed pin that is not in the
# database or has no net is an error; without the variable the list is
# empty.
proc eco_rip_listed_pins { tag } {
  if { ![env_var_exists_and_non_empty ECO_RIP_PINS_FILE] } {
    return 0
  }
  set block [ord::get_db_block]
  set file [open $::env(ECO_RIP_PINS_FILE) r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set ripped 0
  foreach name $names {
    if { $name eq "" } {
      continue
    }
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      utl::error FLW 1012 "$tag: listed pin $name is not in the database."
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 1014 "$tag: listed pin $name has no net."
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr ripped
    }
    utl::info FLW 1013 "$tag: net [$net getName] of listed pin $name is routed again."
  }
  return $ripped
}

# Filler and decap cells in the gaps, then the supply connections of every
# cell.
proc eco_fill { } {
  log_cmd filler_placement $::env(FILL_CELLS)
  log_cmd check_placement
  global_connect
}
