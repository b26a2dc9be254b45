# ============================================================================
# check_placed.tcl         Constraints, placement and supplies of a database
# ============================================================================

# CHECK_ODB is read with the SDC of mode CHECK_MODE. Every finding is printed
# and makes the script exit 1, so that the flow through placement fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set mode     $::env(CHECK_MODE)
set findings {}
set block    [ord::get_db_block]

# ---------------------------------------------------------------- constraints
if {[catch {tee -variable sdc_log -quiet [list read_sdc $::env(CHECK_SDC)]} message]} {
  lappend findings "SDC error: $message"
  set sdc_log ""
}
foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} {
    lappend findings "SDC matches nothing: [string trim $line]"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The flow's own SDC puts scan_clk beside the functional clocks on every
# register and leaves test_mode free, so only its endpoints are judged.
if {$mode eq "flow"} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}
} else {
  tee -variable setup_log -quiet {check_setup -verbose}
}
if {[string trim $setup_log] ne ""} {
  lappend findings "check_setup:\n$setup_log"
}

# ---------------------------------------------------------------- placement
if {[catch {check_placement -verbose} message]} {
  lappend findings "check_placement: $message"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    lappend findings "macro [$inst getName] is not placed"
  }
}

# ---------------------------------------------------------------- supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  lappend findings "[expr {$unconnected - 10}] more supply pins unconnected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend findings "supply net [$net getName] has no pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend findings "check_power_grid [$net getName]: $message"
  }
}

# ---------------------------------------------------------------- timing
# Setup at the slow corner and hold at the fast one, per path group.
set report $::env(REPORTS_DIR)/check_$mode.rpt
set file [open $report w]
puts $file "Mode $mode, [file tail $::env(CHECK_ODB)], placement parasitics\n"
puts $file [format "%-12s %-6s %10s %12s %8s" group corner "WNS (ps)" "TNS (ps)" failing]
foreach {side corner} {max slow min fast} {
  foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
                 -group_path_count 1]
    if {![llength $worst]} {
      continue
    }
    set worst [get_property [lindex $worst 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts $file [format "%-12s %-6s %10.1f %12.1f %8d" $group $corner $worst $total $failing]
  }
}
close $file

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report

# ---------------------------------------------------------------- verdict
if {[llength $findings]} {
  foreach finding $findings {
    puts "CHECK $mode: $finding"
  }
  puts "CHECK $mode: FAIL, [llength $findings] findings"
  exit 1
}
puts "CHECK $mode: PASS, timing summary in $report"
