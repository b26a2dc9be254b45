# ============================================================================
# eco.tcl                  Timing and slew ECO on the routed top level
# ============================================================================

# The flow repairs timing on wire estimates, and extraction after routing can
# still find misses: the straight scan links on M6 and M7 come out faster,
# and long nets slower, than estimated. This stage repairs slew, setup and
# hold on the extracted parasitics of the routed database, legalizes only the
# new and resized cells, reroutes only the nets whose pins changed, and hands
# the result to the flow's final stages as the eco variant. The resizer
# estimates the nets that it changes from placement until they are routed.
#
# Inputs: ECO_ODB and ECO_SDC (the routed database and its SDC) and ECO_SPEF
# (its parasitics, from eco_extract.tcl in a session of its own, because
# extraction drops the router's patches from the session's database).
# Settings: ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), and for the clock
# step in eco_clock.tcl ECO_CLOCK (0 to leave it out), ECO_CLOCK_SLEW (ps at
# the slow corner), ECO_CLOCK_STEP (the delay in ps that one tree buffer is
# taken to add), ECO_SRAM_LEAD_MIN and ECO_SRAM_LEAD_MAX (ps by which a bank
# SRAM's clock pin leads its bank's registers at every corner; the project's
# clock check wants 28 to 60), ECO_CROSS_WINDOW (ps within which the log
# SRAM's clock pin comes to every fab_clk register; the check wants 30),
# ECO_LOG_LEAD (its preferred lead over the register target) and
# ECO_PORT_WINDOW (ps within which a partition's registers come to the
# target).
# Outputs: ECO_RESULTS/5_route.odb and 5_route.sdc.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
log_cmd read_sdc $::env(ECO_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] eco_rip.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir

# ---------------------------------------------------------------- parasitics
# The same extraction as the flow's final report. It drops the router's
# patches, so it runs only on a database that is already written.
proc eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_RESULTS)/$name.spef
  write_spef $spef
  read_spef $spef
}

# ---------------------------------------------------------------- figures
proc eco_report { label } {
  foreach scene [sta::scenes] {
    if { [catch { $scene name } name] } {
      set name $scene
    }
    utl::info FLW 960 [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  utl::info FLW 961 [format "%s: %d pins over their slew limit, %d over their capacitance limit" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Slew repair. repair_design stopped with a crash on a routed database, so
# each signal net with a pin over its slew limit gets one buffer: at the
# driver when the driver's own pin is over, since its load is then too much
# for it, or else halfway along the wire to each load that is over, which
# quarters that wire's delay and so most of its slew.
proc eco_slew_pins { } {
  set text [sta::with_output_to_variable report { report_check_types -max_slew -violators }]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line \
            -> pin limit slew slack] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A buffer of the given drive, in the first threshold voltage that the
# session has loaded of LVT, RVT and SLVT
proc eco_buffer { drive } {
  foreach tag {L R SL} {
    set cells [get_lib_cells -quiet */BUF${drive}_ASAP7_75t_$tag]
    if { [llength $cells] } {
      return [get_name [lindex $cells 0]]
    }
  }
  utl::error FLW 967 "No BUF$drive cell is loaded."
}

proc eco_slew_repair { } {
  set fixed 0
  set nets [dict create]
  foreach name [eco_slew_pins] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] == "CLOCK" || [llength [get_pins -quiet -of_objects $net -filter "is_clock"]] } {
      utl::info FLW 965 "clock pin $name is over its slew limit, left to the tree"
      continue
    }
    dict lappend nets [get_full_name $net] $pin
  }
  dict for {net_name pins} $nets {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if { $driver == "" } {
      continue
    }
    set driver_xy [eco_pin_xy $driver]
    if { [lsearch -exact [lmap p $pins {get_full_name $p}] [get_full_name $driver]] >= 0 } {
      insert_buffer -net $net_name -buffer_cell [eco_buffer x8] -location $driver_xy \
        -buffer_name eco_slew_$fixed -net_name eco_slew_$fixed
      incr fixed
      continue
    }
    foreach pin $pins {
      lassign $driver_xy x0 y0
      lassign [eco_pin_xy $pin] x1 y1
      insert_buffer -net $net_name -load_pins $pin -buffer_cell [eco_buffer x4] \
        -location [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]] \
        -buffer_name eco_slew_$fixed -net_name eco_slew_$fixed
      incr fixed
    }
  }
  utl::info FLW 966 "$fixed slew buffers inserted"
}

# A pin's place in um, from its cell or its port
proc eco_pin_xy { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" } {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  } else {
    set box [[sta::sta_to_db_port $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Each net's pins with their cells' masters and places. A net whose
# signature changes keeps no wire, so that the router routes it again.
proc eco_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The global router's guides are made afresh, since the resizer marks the
# nets that it changes with the router, which must hold routes by then. The
# resizer takes nets that it changes from placement estimates, and the
# extracted parasitics then replace the estimates on every routed net.
log_cmd estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
eco_report "routed"

# ---------------------------------------------------------------- edits
log_cmd remove_fillers
set before [eco_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
log_cmd global_route -start_incremental
# On a database that an ECO pass wrote, the resizer stopped with EST-0104
# (inconsistent parasitics state) unless the estimates and the extracted
# parasitics are read again once the incremental router has started.
log_cmd estimate_parasitics -placement
log_cmd read_spef $::env(ECO_SPEF)

# Clock slew and core_clk balance on the extracted arrivals first, since
# they move every register's timing. A clock pin over the slew limit at the
# slow corner splits its net; sign-off's limit holds at the typical one.
# ECO_CLOCK = 0 leaves the clock step out (the stage's second pass).
if { ![env_var_exists_and_non_empty ECO_CLOCK] || $::env(ECO_CLOCK) != 0 } {
  source [file join [file dirname [info script]] eco_clock.tcl]
  set clock_slew [expr { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 60 }]
  set clock_step [expr { [env_var_exists_and_non_empty ECO_CLOCK_STEP] ? $::env(ECO_CLOCK_STEP) : 22 }]
  set clock_settings [dict create]
  foreach {key name value} {lead_min ECO_SRAM_LEAD_MIN 32 lead_max ECO_SRAM_LEAD_MAX 56 cross_window ECO_CROSS_WINDOW 24
                            log_lead ECO_LOG_LEAD 15 port_window ECO_PORT_WINDOW 8} {
    dict set clock_settings $key [expr { [env_var_exists_and_non_empty $name] ? $::env($name) : $value }]
  }
  eco_clock_balance $::env(ECO_SPEF) $clock_slew $clock_step $clock_settings
  eco_report "after clock balance"
}

# Slew and capacitance first, then setup, then hold, as the flow orders
# them. The margins cover the step from the slow and fast corners that the
# session loads to the typical one that sign-off also judges.
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 8 }]
eco_slew_repair
eco_report "after slew repair"
# Rebuffering needs global routes, which the session does not hold (it
# stopped on a routed database with a crash in the global router), so setup
# is repaired by sizing and threshold-voltage swaps. Buffer removal would
# take out the slew buffers again.
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
eco_report "after setup repair"
log_cmd repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
eco_report "after hold repair"

# ---------------------------------------------------------------- legalize
# Only new and resized cells move: the rest are locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    continue
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr { ![catch { log_cmd detailed_placement } message] }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$legal } {
  # With every other cell held, some new cells found no site within the
  # legalizer's reach. The neighbours then move too.
  utl::warn FLW 968 "Legalization with the old cells held failed ($message); legalizing all cells."
  log_cmd detailed_placement
}
log_cmd check_placement

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed 0
dict for {name master} $masters {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
utl::info FLW 962 "ECO cells: $added added, $resized resized, $removed removed"

# ---------------------------------------------------------------- reroute
set after [eco_signatures]
set rerouted 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 963 "$rerouted nets lose their wires and are routed again"
# Nets of the listed pins, or every net (eco_rip.tcl).
incr rerouted [eco_rip_top_pins eco]
# The global router routes the nets that the edits and the legalizer
# changed. The detailed router keeps the wires that the nets still have.
if { $rerouted > 0 } {
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  eco_detailed_route eco 964 "The ECO left unrouted nets."
}
eco_fill

# ---------------------------------------------------------------- result
write_db $eco_dir/5_route.odb
write_sdc -no_timestamp $eco_dir/5_route.sdc
eco_extract 5_route_eco
eco_report "after the ECO"
