# ============================================================================
# route_repair.tcl         Router markers cleared on the routed database
# ============================================================================

# The detailed router stops after a fixed number of rounds. In run
# release-6 it left two markers on the partition (M4 spacing and V4 cut
# spacing) on one gated clock net of the tracker from round 13 to round 20.
# This step takes the router's marker report of the routed database, rips
# up each net that a marker names, and routes them again in both routers'
# incremental modes while every other wire stays. It fails if the router
# still reports a marker. A slew over its limit on the extracted database is
# mended first (below). On run release-6's partition this stopped with
# DRT-1231 (a scan input pin without an access point, on a net it had not
# touched), so route_repair.sh runs it again with the nets of the pins in
# REPAIR_PINS_FILE ripped up too.
#
# Reads RESULTS_DIR/5_3_fillcell.odb, the routed and filled database that
# the flow copies to 5_route.odb, its extraction 5_3_fillcell.spef,
# REPORTS_DIR/5_route_drc.rpt and REPAIR_PINS_FILE; writes
# RESULTS_DIR/5_4_route_repair.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# ---------------------------------------------------------------- markers
proc repair_markers { report } {
  set markers {}
  set file [open $report]
  set nets {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend markers [list $x0 $y0 $x1 $y1 $nets]
      set nets {}
    }
  }
  close $file
  return $markers
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  utl::error FLW 960 "No marker report $report."
}
set markers [repair_markers $report]
utl::info FLW 961 "[llength $markers] router markers in $report."

set nets [dict create]
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 named
  foreach name $named {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 962 "Net $name of a marker is not in the database."
    }
    dict set nets [$net getName] $net
  }
}

# Pins that an earlier attempt's router found without an access point
# (DRT-1231), one a line in REPAIR_PINS_FILE, as the router names them.
# Their nets are ripped up with the markers' nets.
if { [info exists ::env(REPAIR_PINS_FILE)] && [file exists $::env(REPAIR_PINS_FILE)] } {
  set file [open $::env(REPAIR_PINS_FILE)]
  while { [gets $file name] >= 0 } {
    if { $name eq "" } {
      continue
    }
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      utl::error FLW 967 "Pin $name of an earlier attempt is not in the database."
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 968 "Pin $name of an earlier attempt has no net."
    }
    dict set nets [$net getName] $net
  }
  close $file
}

# ---------------------------------------------------------------- slew
# Repair aims SLEW_MARGIN inside each slew limit on placement estimates, and
# a routed wire can still go over: in run defects-1 a placement repair
# buffer (BUFx10) drove 43 loads at 0.321 ns at FF against the kit's 0.32 ns,
# which its estimate put far lower, so repair_design on the routed database
# saw nothing to mend. route_repair.sh extracts the routed database first,
# in a session of its own (eco_extract.tcl), and the driver of every pin
# over ROUTE_SLEW_LIMIT ps at a loaded corner takes its SLVT twin, whose
# footprint and pins are the same. The swap is made in the database alone,
# outside the global router's incremental mode, which would otherwise drop
# the driver's wires (seen as two open nets in run defects-1). A driver that
# already is SLVT is left for the sign-off run to report.
log_cmd estimate_parasitics -placement
log_cmd read_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
set slew_limit [expr { [env_var_exists_and_non_empty ROUTE_SLEW_LIMIT] ? $::env(ROUTE_SLEW_LIMIT) : 300 }]
set_max_transition $slew_limit [current_design]
with_output_to_variable report { report_check_types -max_slew -violators }
set swapped {}
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    utl::warn FLW 970 "slew repair: $pin_name has no single driver, left as it is"
    continue
  }
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $driver]]]
  if { $name in $swapped } {
    continue
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
  set twin_master [[ord::get_db] findMaster $twin]
  if { $twin eq $master || $twin_master eq "NULL" } {
    utl::warn FLW 971 "slew repair: $pin_name is driven by $master, left as it is"
    continue
  }
  $inst swapMaster $twin_master
  utl::info FLW 969 "slew repair: $pin_name over $slew_limit ps, $name $master -> $twin"
  lappend swapped $name
}

# ---------------------------------------------------------------- reroute
if { [dict size $nets] } {
  log_cmd remove_fillers
  log_cmd global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 963 "[dict size $nets] nets ripped up: [lrange [dict keys $nets] 0 9]"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  eco_detailed_route repair 964 "The route repair left unrouted nets."
  set left [repair_markers $::env(REPORTS_DIR)/repair_route_drc.rpt]
  if { [llength $left] } {
    utl::error FLW 965 "[llength $left] router markers left after the repair."
  }
  eco_fill
}
utl::info FLW 966 "No router marker left."

write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
