# ============================================================================
# eco_touch.tcl            SRAM clock leads set on the routed ECO result
# ============================================================================

# The ECO stage's fine step (eco_clock.tcl) sets each SRAM's clock pin from
# placement estimates of the nets that it changes, and the routed wires then
# differ: in run release-3 its predicted leads were 36.1 to 53.4 ps at SS
# and 24.6 to 42.7 ps at FF, the routed ones 44.6 to 61.2 ps and 24.7 to
# 51.5 ps, so u_dir_b3_s0 led its bank by 61.2 ps at SS (23.7 ps more than
# predicted) and u_dir_b1_s0 by 24.7 ps at FF, against the 28 to 60 ps of the
# project's clock check. This stage works on the extracted parasitics of
# the routed result: each bank SRAM whose lead lies outside ECO_SRAM_LEAD_MIN
# to ECO_SRAM_LEAD_MAX at a loaded corner gets the buffers that drive its
# clock pin alone (the fine step's and the tap buffer) tried in the fine
# step's cells, nearest the pin first, by the arrival that each gives; a
# pin still later than its window has its tap buffer moved one tree level
# up (eco_touch_retap). No clock cell is added. The resized cells are
# legalized with every other cell held, and their nets routed again. The scan_out ports' shift-mode hold is then
# repaired against a stricter budget (below).
#
# Stage top-touch (flow/top.mk) runs it on the ECO stage's result and its
# extraction, then the ECO stage's repair pass without the clock step on the
# touched database's own extraction. Trial touch-2 ran this script by hand
# on run release-3's ECO result (run record of release-3, section 4): its
# scan_out repair found no hold miss, since the flow's SDC counts the budget
# from a reference some 74 ps apart from the flat check's.
#
# Inputs: ECO_ODB, ECO_SDC and ECO_SPEF (the ECO stage's result and its
# extraction). Outputs: ECO_RESULTS/5_route.odb and 5_route.sdc.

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
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
source [file join [file dirname [info script]] eco_rip.tcl]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir
set lead_min [expr { [env_var_exists_and_non_empty ECO_SRAM_LEAD_MIN] ? $::env(ECO_SRAM_LEAD_MIN) : 32 }]
set lead_max [expr { [env_var_exists_and_non_empty ECO_SRAM_LEAD_MAX] ? $::env(ECO_SRAM_LEAD_MAX) : 56 }]

# As in eco.tcl: the router's incremental mode holds the routes while the
# resizer changes cells, and the estimates come before the extracted
# parasitics, which then replace them on every routed net.
log_cmd remove_fillers
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -placement
log_cmd read_spef $::env(ECO_SPEF)

# ---------------------------------------------------------------- leads
set eco_clock_view [eco_clock_view_insertion]
lassign [eco_clock_tree] sinks nodes
set arrivals [eco_clock_sink_arrivals $sinks]
set goals [eco_clock_goals $sinks $arrivals]
eco_clock_set_scale [dict get $goals target]
# The fine step's cell trials judge a cell by its arrival now, corrected
# for the wires that replace_cell drops; with routed and estimated figures
# the same, its prediction is that arrival.
set eco_clock_routed $arrivals
set eco_clock_estimated $arrivals

# {scene {low preferred high}} of a bank SRAM pin's arrival
proc eco_touch_window { bank } {
  global goals lead_min lead_max
  set window [dict create]
  dict for {scene mean} [dict get $goals banks $bank] {
    dict set window $scene [list [expr { $mean - $lead_max }] [expr { $mean - ($lead_min + $lead_max) / 2.0 }] \
                              [expr { $mean - $lead_min }]]
  }
  return $window
}

proc eco_touch_leads { pin bank times } {
  global goals
  set text {}
  dict for {scene time} $times {
    lappend text [format "%s %.1f" $scene [expr { [dict get $goals banks $bank $scene] - $time }]]
  }
  return [join $text ", "]
}

# The buffers that drive the pin alone, nearest first: each drives one load,
# the next one up or the pin.
proc eco_touch_chain { pin cells } {
  set chain {}
  set load [get_pins $pin]
  while { [llength $chain] < 4 } {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $driver] != 1 || [llength $loads] != 1 } {
      break
    }
    set inst [get_cells -of_objects $driver]
    if { [lsearch -exact $cells [get_property $inst ref_name]] < 0 } {
      break
    }
    lappend chain [get_full_name $inst]
    set load [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $chain
}

# Moves the top of a pin's chain from the net that it shares with a leaf
# buffer to that buffer's input net, one tree level up, and tries the
# chain's cells again. The top is the tap buffer, or the SRAM's own clock
# gate where that drives the chain, so that the gate moves with it and the
# SRAM keeps its gated clock. Judged on placement estimates: a pin's arrival
# is its extracted one plus the change of its estimate. Returns the cost and
# appends to kept; the move is undone unless the cost falls.
proc eco_touch_retap { pin window cells cost kept_var } {
  global eco_clock_estimated resized retapped
  upvar $kept_var kept
  set chain [eco_touch_chain $pin $cells]
  if { ![llength $chain] } {
    return $cost
  }
  set tap [lindex $chain end]
  set tap_in [get_pins -of_objects [get_cells $tap] -filter "direction == input"]
  set net [get_full_name [get_nets -of_objects $tap_in]]
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return $cost
  }
  set leaf [get_cells -of_objects $driver]
  if { [string match ICG* [get_property $leaf ref_name]] } {
    set tap [get_full_name $leaf]
    set tap_in [get_pins -of_objects $leaf -filter "direction == input && is_clock"]
    set net [get_full_name [get_nets -of_objects $tap_in]]
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return $cost
    }
    set leaf [get_cells -of_objects $driver]
  }
  if { ![string match BUF* [get_property $leaf ref_name]] } {
    return $cost
  }
  set up [get_full_name [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]]
  set masters [dict create]
  foreach inst_name $chain {
    dict set masters $inst_name [get_property [get_cells $inst_name] ref_name]
  }
  log_cmd estimate_parasitics -placement
  dict set eco_clock_estimated $pin [eco_clock_pin_now $pin]
  disconnect_pin $net $tap_in
  connect_pin $up $tap_in
  log_cmd estimate_parasitics -placement
  set now [eco_clock_cost [eco_clock_predict $pin [eco_clock_pin_now $pin]] $window]
  set changes {}
  foreach inst_name [lreverse $chain] {
    lassign [eco_clock_best_cell $inst_name $pin $window $cells] best best_cost
    set master [dict get $masters $inst_name]
    replace_cell $inst_name [expr { $best_cost < $now - 1.0 ? $best : $master }]
    log_cmd estimate_parasitics -placement
    if { $best_cost < $now - 1.0 } {
      lappend changes $inst_name $best
      set now [eco_clock_cost [eco_clock_predict $pin [eco_clock_pin_now $pin]] $window]
    }
  }
  if { $now >= $cost - 1.0 } {
    disconnect_pin $up $tap_in
    connect_pin $net $tap_in
    dict for {inst_name master} $masters {
      replace_cell $inst_name $master
    }
    log_cmd estimate_parasitics -placement
    return $cost
  }
  lappend kept "$tap moved from $net to $up"
  lappend retapped $tap $net $up
  foreach {inst_name best} $changes {
    lappend kept "$inst_name [dict get $masters $inst_name] -> $best"
    dict set resized $inst_name $best
  }
  return $now
}

set cells [eco_clock_buffer_cells]
set resized [dict create]
set retapped {}
set late [dict create]
dict for {pin entry} $sinks {
  set bank [eco_clock_bank $pin]
  if { [lindex $entry 0] ne "macro" || $bank eq "" } {
    continue
  }
  set window [eco_touch_window $bank]
  set times [dict get $arrivals $pin]
  set cost [eco_clock_cost $times $window]
  set outside 0
  dict for {scene time} $times {
    lassign [dict get $window $scene] low preferred high
    if { $time < $low || $time > $high } {
      set outside 1
    }
  }
  if { !$outside } {
    utl::info FLW 990 "touch $pin: leads [eco_touch_leads $pin $bank $times] ps, left as it is"
    continue
  }
  set start $cost
  set kept {}
  foreach inst_name [eco_touch_chain $pin $cells] {
    set master [get_property [get_cells $inst_name] ref_name]
    lassign [eco_clock_best_cell $inst_name $pin $window $cells] best best_cost
    replace_cell $inst_name [expr { $best_cost < $cost - 1.0 ? $best : $master }]
    if { $best_cost < $cost - 1.0 } {
      lappend kept "$inst_name $master -> $best"
      dict set resized $inst_name $best
      set cost $best_cost
    }
    # The trials dropped the buffer's wires; the estimate brings them back
    # before the next buffer is tried.
    log_cmd estimate_parasitics -placement
    log_cmd read_spef $::env(ECO_SPEF)
    if { $cost < 1.0 } {
      break
    }
  }
  utl::info FLW 991 [format "touch %s: leads %s ps, cost %.1f -> %.1f with %s" $pin \
    [eco_touch_leads $pin $bank $times] $start $cost [expr { [llength $kept] ? [join $kept ", "] : "no change" }]]
  dict set late $pin $window
}

# ---------------------------------------------------------------- fab_clk against core_clk
# The tree stage delays fab_clk at its root until the AHB slave's fab_clk
# registers come within 15 ps of the AHB core registers on placement
# estimates (cts_post.tcl), and the ECO stage's balance then moves the
# core_clk registers to its target but leaves fab_clk as it is, so fab_clk
# gets up to ECO_FAB_BUFFERS buffers more here, each in the cell that gives
# the smallest crossing skew over the loaded scenes, while that skew
# exceeds ECO_FAB_CROSS ps at the reference scene. A buffer that does not
# lessen it is taken out again.
#
# The crossing skew is the project's crossing check's figure over the
# register pairs that exchange data between the two clocks: the largest
# difference of the pair's arrivals. The log SRAM is left out here, since
# the next step sets it against the fab_clk registers. In run release-7 a
# step that aimed the fab_clk registers' mean at the AHB core registers'
# mean alone left them 48.8 ps after the earliest core_clk register that
# they pair with.
#
# Each buffer goes in front of the last cell of the fab_clk delay chain,
# beside it, on the short net between chain cells. In run release-7 the
# buffer went after the chain's last cell and took over the 70 um net to
# the route stage's wire buffers, which the step then judged on placement
# estimates: fab_clk came 30 ps later than predicted. Here the long net
# keeps its driver and its extracted parasitics.
set fab_limit [expr { [env_var_exists_and_non_empty ECO_FAB_BUFFERS] ? $::env(ECO_FAB_BUFFERS) : 3 }]
set fab_cross_max [expr { [env_var_exists_and_non_empty ECO_FAB_CROSS] ? $::env(ECO_FAB_CROSS) : 20 }]

# {fab_pin core_pin} clock pin pairs of standard-cell registers that
# exchange data between fab_clk and core_clk, either way
proc eco_touch_fab_pairs { } {
  set pairs [dict create]
  foreach {from to} {fab_clk core_clk core_clk fab_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint]
    foreach end $ends {
      set launch [get_cells -of_objects [[[$end path] start_path] pin]]
      set capture [get_cells -of_objects [$end pin]]
      set clock_pins {}
      foreach cell [list $launch $capture] {
        if { [regexp {^(fakeram|dirchk_port)} [get_property $cell ref_name]] } {
          break
        }
        set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if { [llength $pin] != 1 } {
          break
        }
        lappend clock_pins [get_full_name $pin]
      }
      if { [llength $clock_pins] != 2 } {
        continue
      }
      if { $from eq "fab_clk" } {
        dict set pairs $clock_pins 1
      } else {
        dict set pairs [lreverse $clock_pins] 1
      }
    }
  }
  if { ![dict size $pairs] } {
    utl::error FLW 1001 "touch: no register pair found between fab_clk and core_clk."
  }
  return [dict keys $pairs]
}

# {scene {pin ps ...}} of a clock at a list of clock pins
proc eco_touch_pin_arrivals { pins clock_name } {
  set found [dict create]
  foreach pin $pins {
    dict for {scene time} [top_clock_arrivals $pin $clock_name] {
      dict set found $scene $pin $time
    }
  }
  return $found
}

# {scene ps}: largest arrival difference over the pairs, with the core_clk
# arrivals taken once (the step changes only fab_clk)
proc eco_touch_fab_cross { } {
  global fab_pairs fab_core_arrivals
  set fab [eco_touch_pin_arrivals [lsort -unique [lmap pair $fab_pairs { lindex $pair 0 }]] fab_clk]
  set worst [dict create]
  dict for {scene core} $fab_core_arrivals {
    set largest 0.0
    foreach pair $fab_pairs {
      lassign $pair fab_pin core_pin
      set gap [expr { abs([dict get $core $core_pin] - [dict get $fab $scene $fab_pin]) }]
      set largest [expr { max($largest, $gap) }]
    }
    dict set worst $scene $largest
  }
  return $worst
}

proc eco_touch_lag_cost { lags } {
  global eco_clock_scale
  set cost 0.0
  dict for {scene lag} $lags {
    set cost [expr { $cost + [dict get $eco_clock_scale $scene] * abs($lag) }]
  }
  return $cost
}

proc eco_touch_lag_text { lags } {
  return [join [lmap {scene lag} $lags { format "%s %.1f" $scene $lag }] ", "]
}

# The last cell of the fab_clk delay chain after the fab_clk mux, or "" when
# the chain is empty
proc eco_touch_fab_chain_end { } {
  set net [get_nets -of_objects [get_pins u_fab_clk_mux.u_mux/Y]]
  set last ""
  while { 1 } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $loads] != 1 } {
      break
    }
    set cell [get_cells -of_objects $loads]
    if { ![regexp {^fab_clk_(delay|touch)_} [get_full_name $cell]] } {
      break
    }
    set last [get_full_name $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return $last
}

set fab_pairs [eco_touch_fab_pairs]
set fab_core_arrivals [eco_touch_pin_arrivals [lsort -unique [lmap pair $fab_pairs { lindex $pair 1 }]] core_clk]
set fab_cross [eco_touch_fab_cross]
utl::info FLW 1002 "touch: fab_clk against core_clk over [llength $fab_pairs] register pairs [eco_touch_lag_text $fab_cross] ps"
set fab_added {}
for { set fab_round 0 } { $fab_round < $fab_limit } { incr fab_round } {
  if { [dict get $fab_cross $eco_clock_reference] <= $fab_cross_max } {
    break
  }
  set chain_end [eco_touch_fab_chain_end]
  if { $chain_end eq "" } {
    utl::warn FLW 1009 "touch: no fab_clk delay chain after the fab_clk mux, no buffer added"
    break
  }
  set cost [eco_touch_lag_cost $fab_cross]
  set end_inst [$block findInst [string map {\\ ""} $chain_end]]
  lassign [$end_inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set input_net [get_nets -of_objects [get_pins -of_objects [get_cells $chain_end] -filter "direction == input"]]
  insert_buffer -net $input_net -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name fab_clk_touch_$fab_round -net_name fab_clk_touch_$fab_round
  set buffer [get_full_name [lindex [get_cells fab_clk_touch_$fab_round*] 0]]
  set trials [dict create]
  foreach cell $cells {
    replace_cell $buffer $cell
    log_cmd estimate_parasitics -placement
    log_cmd read_spef $::env(ECO_SPEF)
    dict set trials $cell [eco_touch_fab_cross]
  }
  set best ""
  set best_cost ""
  dict for {cell lags} $trials {
    set trial_cost [eco_touch_lag_cost $lags]
    if { $best_cost eq "" || $trial_cost < $best_cost } {
      set best $cell
      set best_cost $trial_cost
    }
  }
  if { $best_cost >= $cost - 1.0 } {
    eco_clock_unbuffer $buffer [get_full_name [get_pins -of_objects [get_cells $chain_end] -filter "direction == input"]]
    log_cmd estimate_parasitics -placement
    log_cmd read_spef $::env(ECO_SPEF)
    utl::info FLW 1003 [format "touch: a fab_clk buffer would not lessen the crossing skew (cost %.1f -> %.1f), none kept" $cost $best_cost]
    break
  }
  replace_cell $buffer $best
  log_cmd estimate_parasitics -placement
  log_cmd read_spef $::env(ECO_SPEF)
  set fab_cross [eco_touch_fab_cross]
  lappend fab_added $buffer
  utl::info FLW 1004 "touch: fab_clk buffer $buffer ($best) before $chain_end, crossing skew [eco_touch_lag_text $fab_cross] ps"
}
utl::info FLW 1005 "touch: [llength $fab_added] fab_clk buffers added"

# The log SRAM, written and addressed by the AHB slave's fab_clk registers,
# comes within ECO_CROSS_WINDOW of each of them, preferably ECO_LOG_LEAD
# ahead of their mean, as in the ECO stage's fine step. A log SRAM later
# than that gets a stronger clock gate or a tap up the tree below.
set cross [expr { [env_var_exists_and_non_empty ECO_CROSS_WINDOW] ? $::env(ECO_CROSS_WINDOW) : 24 }]
set log_lead [expr { [env_var_exists_and_non_empty ECO_LOG_LEAD] ? $::env(ECO_LOG_LEAD) : 15 }]
set eco_clock_fab [eco_clock_fab_arrivals]
set log_late [dict create]
dict for {pin entry} $sinks {
  if { [lindex $entry 0] ne "macro" || [eco_clock_bank $pin] ne "" } {
    continue
  }
  set window [dict create]
  dict for {scene fab} $eco_clock_fab {
    set low [expr { [tcl::mathfunc::max {*}$fab] - $cross }]
    set high [expr { [tcl::mathfunc::min {*}$fab] + $cross }]
    set preferred [expr { max($low, [eco_clock_mean $fab] - $log_lead) }]
    dict set window $scene [list $low $preferred $high]
  }
  set times [eco_clock_pin_now $pin]
  set text [join [lmap {scene time} $times {
    lassign [dict get $window $scene] low preferred high
    format "%s %.1f (%.1f to %.1f)" $scene $time $low $high
  }] ", "]
  set late_here 0
  dict for {scene time} $times {
    if { $time > [lindex [dict get $window $scene] 2] } {
      set late_here 1
    }
  }
  if { $late_here } {
    dict set log_late $pin $window
    utl::info FLW 1006 "touch $pin: $text ps, late"
  } else {
    utl::info FLW 1007 "touch $pin: $text ps, left as it is"
  }
}

# ---------------------------------------------------------------- scan_out hold
# The flat timing check counts the shift-mode budget of scan_out from the
# scan_clk register nearest the mean arrival over the registers of both
# levels, which the partitions' registers, behind their scan_clk delay
# chains, make later than the top's own mean that the flow's SDC counts
# from: on run release-3's ECO result the flow's SDC gave scan_out[72]
# +67 ps of hold at FF, and the flat check -6.7 ps, or -14.7 ps once it
# timed the registers behind clock gates in shift mode (reference pin
# u_port6/g_counter[7].u_counter.gray[27]/CLK against the flow's
# u_engine.g_bank[1].u_bank.b2_pend_pick_buffer[9]/CLK), some 82 ps apart.
# The scan_out ports' hold requirement is made ECO_SCAN_OUT_HOLD ps
# stricter (100: that gap and 18 ps for the changes of this stage) for this
# repair alone; shift setup keeps over 580 ps, and the stage's SDC stays the
# one that it read.
set scan_out_hold [expr { [env_var_exists_and_non_empty ECO_SCAN_OUT_HOLD] ? $::env(ECO_SCAN_OUT_HOLD) : 100 }]
set sdc_file [open $::env(ECO_SDC)]
set stricter 0
while { [gets $sdc_file line] >= 0 } {
  if { [regexp {^set_output_delay (\S+) -clock \[get_clocks \{scan_clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{(scan_out\[[0-9]+\])\}\]$} \
          $line -> delay reference port] } {
    set_output_delay [expr { $delay - $scan_out_hold }] -clock [get_clocks scan_clk] -min -add_delay \
      -reference_pin [get_pins $reference] [get_ports $port]
    incr stricter
  }
}
close $sdc_file
if { !$stricter } {
  utl::error FLW 996 "touch: no scan_clk hold budget of a scan_out port found in $::env(ECO_SDC)."
}
log_cmd repair_timing -hold -hold_margin 0 -allow_setup_violations
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added [$inst getName]
  }
}
utl::info FLW 997 "touch: scan_out hold $scan_out_hold ps stricter on $stricter ports, [expr { [llength $added] - [llength $fab_added] }] hold buffers added"

# A pin still later than its window at a corner, on the extracted
# parasitics after the resizes, needs an earlier tap. Its routed arrival is
# taken now, before the estimates replace the extracted parasitics.
dict for {pin window} $late {
  set times [eco_clock_pin_now $pin]
  dict set eco_clock_routed $pin $times
  set still 0
  dict for {scene time} $times {
    if { $time > [lindex [dict get $window $scene] 2] } {
      set still 1
    }
  }
  if { $still } {
    dict set late $pin [list $window [eco_clock_cost $times $window]]
  } else {
    dict unset late $pin
  }
}

# The log SRAM's routed arrival, taken at the same point
dict for {pin window} $log_late {
  dict set eco_clock_routed $pin [eco_clock_pin_now $pin]
}

# Taps moved up after every resize, on placement estimates from here on
dict for {pin entry} $late {
  lassign $entry window cost
  set kept {}
  set now [eco_touch_retap $pin $window $cells $cost kept]
  utl::info FLW 994 [format "touch %s: tap moved up, cost %.1f -> %.1f (predicted) with %s" $pin $cost $now \
    [expr { [llength $kept] ? [join $kept ", "] : "no change" }]]
}

# A log SRAM pin still later than its window: its clock gate, which drives
# the pin through a buffer (cts_post.tcl), is first tried in the other
# drives of its cell (a weak gate in front of that buffer is slow), and if
# the pin is still late, the gate moves one tree level up with its chain
# (eco_touch_retap), and once more while that lowers the pin's cost.
# Judged on placement estimates, as the banks' taps are.
proc eco_touch_gate_cells { } {
  set barred [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {} }]
  set names {}
  foreach cell [get_lib_cells -quiet */ICGx*_ASAP7_75t_*] {
    set name [get_name $cell]
    if { ![regexp {^ICGx[1-5]_ASAP7_75t_} $name] } {
      continue
    }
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
  return [lsort -unique $names]
}

# The clock gate in front of a pin, through single-load buffers, or ""
proc eco_touch_gate { pin } {
  set load [get_pins $pin]
  for { set step 0 } { $step < 5 } { incr step } {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      return [get_full_name $cell]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { ![string match BUF* $master] || [llength $loads] != 1 } {
      return ""
    }
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set gate_cells [eco_touch_gate_cells]
dict for {pin window} $log_late {
  set cost [eco_clock_cost [dict get $eco_clock_routed $pin] $window]
  set start $cost
  set kept {}
  log_cmd estimate_parasitics -placement
  dict set eco_clock_estimated $pin [eco_clock_pin_now $pin]
  set gate [eco_touch_gate $pin]
  if { $gate ne "" && [llength $gate_cells] } {
    set master [get_property [get_cells $gate] ref_name]
    lassign [eco_clock_best_cell $gate $pin $window $gate_cells] best best_cost
    replace_cell $gate [expr { $best_cost < $cost - 1.0 ? $best : $master }]
    log_cmd estimate_parasitics -placement
    if { $best_cost < $cost - 1.0 } {
      lappend kept "$gate $master -> $best"
      dict set resized $gate $best
      set cost $best_cost
    }
  }
  for { set level 0 } { $level < 2 } { incr level } {
    set late_here 0
    dict for {scene time} [eco_clock_predict $pin [eco_clock_pin_now $pin]] {
      if { $time > [lindex [dict get $window $scene] 2] } {
        set late_here 1
      }
    }
    if { !$late_here } {
      break
    }
    # eco_touch_retap counts from the estimate that it takes first, so the
    # prediction so far becomes its routed arrival.
    dict set eco_clock_routed $pin [eco_clock_predict $pin [eco_clock_pin_now $pin]]
    set now [eco_touch_retap $pin $window $cells $cost kept]
    if { $now >= $cost - 1.0 } {
      break
    }
    set cost $now
  }
  utl::info FLW 1008 [format "touch %s: cost %.1f -> %.1f (predicted) with %s" $pin $start $cost \
    [expr { [llength $kept] ? [join $kept ", "] : "no change" }]]
}

# ---------------------------------------------------------------- legalize
foreach name $added {
  dict set resized $name new
}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $resized [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if { [dict size $resized] } {
  log_cmd detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
log_cmd check_placement

# ---------------------------------------------------------------- reroute
set rerouted 0
set nets [dict create]
dict for {name cell} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
foreach {tap from to} $retapped {
  foreach name [list $from $to] {
    set net [$block findNet [string map {\\ ""} $name]]
    if { $net eq "NULL" } {
      utl::error FLW 995 "touch: net $name not found in the database."
    }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 992 "touch: [dict size $resized] buffers resized, [expr { [llength $retapped] / 3 }] taps moved, $rerouted nets routed again"
# Nets of the listed pins, or every net (eco_rip.tcl).
set ripped [eco_rip_top_pins touch]
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_touch.rpt
if { [dict size $resized] || [llength $retapped] || $ripped > 0 } {
  eco_detailed_route touch 993 "The touch left unrouted nets."
}
eco_fill

write_db $eco_dir/5_route.odb
file copy -force $::env(ECO_SDC) $eco_dir/5_route.sdc
