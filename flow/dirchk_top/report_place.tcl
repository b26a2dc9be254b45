# ============================================================================
# report_place.tcl         Placed timing of the top level at SS
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Functional mode as sign-off reads it, not the flow's merged constraints
sta::clear_sta
read_sdc $::env(CONSTRAINTS_DIR)/dirchk_top.func.sdc
estimate_parasitics -placement

set scene slow
set clocks {core_clk fab_clk lnk_clk0 lnk_clk1 lnk_clk2 lnk_clk3 lnk_clk4 lnk_clk5 lnk_clk6 lnk_clk7}

# ---------------------------------------------------------------- slack per clock
puts "\nSetup slack by capturing clock at $scene (ps)"
puts [format "%-10s %10s %10s %10s" clock WNS TNS failing]
foreach clock $clocks {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -scenes $scene -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst == "" } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst == "" } {
    puts [format "%-10s %10s" $clock "no path"]
  } else {
    puts [format "%-10s %10.1f %10.1f %10d" $clock $worst $total $failing]
  }
}

# ---------------------------------------------------------------- worst paths
puts "\nWorst setup paths at $scene"
report_checks -path_delay max -scenes $scene -group_path_count 3 -endpoint_path_count 1 \
  -format full -fields {fanout capacitance slew} -digits 1

# ---------------------------------------------------------------- leaf loop
# A leaf compares the heads of two partitions and pops one of them in the
# same cycle, so the path leaves a partition on evt_data and returns on
# evt_pop.
puts "\nLeaf compare and pop, worst path of each leaf at $scene"
foreach {a b} {0 1 2 3 4 5 6 7} {
  report_checks -path_delay max -scenes $scene \
    -through [get_pins "u_port$a/evt_data* u_port$b/evt_data* u_port$a/evt_valid u_port$b/evt_valid"] \
    -to [get_pins "u_port$a/evt_pop u_port$b/evt_pop"] \
    -format full -fields {fanout capacitance} -digits 1
}
