# ============================================================================
# dirchk_top.func.sdc      Top level, functional mode
# ============================================================================

# Units are ps and fF. The partitions are hardened macros here, so their pins
# are leaf pins of the flat netlist.

# ---------------------------------------------------------------- core_clk and fab_clk
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]

# fab_clk comes from the same PLL at half rate, with rising edges aligned to
# core_clk at the ports. The two clocks are related, so every path between
# them is timed in both directions.
create_clock -name fab_clk -period 2000 -waveform {0 1000} [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# A counter read samples cnt_value two fab_clk edges after the slave loads
# the link number, so the core_clk register has three core cycles from it.
# The formal check check-ahb-hold proves that every read returns a value
# taken at least that late, and the hold check stays on the launch edge.
set counter_links [get_cells {u_ahb.address[5]* u_ahb.address[6]* u_ahb.address[7]*}]
set counter_values [get_cells {u_ahb_core.cnt_value*}]
set_multicycle_path 3 -setup -end -from $counter_links -to $counter_values
set_multicycle_path 2 -hold -end -from $counter_links -to $counter_values

# ---------------------------------------------------------------- link clocks
# 1 GHz + 300 ppm, asynchronous to each other and to core_clk. At this level
# no path joins two of them, since every crossing lies inside a partition.
foreach n {0 1 2 3 4 5 6 7} {
  create_clock -name lnk_clk$n -period 999.7 [get_ports lnk_clk$n]
}
set_clock_uncertainty -setup 30 [get_clocks lnk_clk*]
set_clock_uncertainty -hold 10 [get_clocks lnk_clk*]

# ---------------------------------------------------------------- mode
# The flow reads this file through flow/dirchk_top/flow.sdc with ::flow_sdc
# set, leaving the test pins free so that shift paths are repaired too.
if {![info exists ::flow_sdc] || !$::flow_sdc} {
  # Functional mode selects the functional clock at every root mux.
  set_case_analysis 0 [get_ports test_mode]
  # No flop shifts and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the scan clock low outside shift mode.
  set_case_analysis 0 [get_ports scan_clk]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical view, so they carry twice the derate.
foreach sram {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the registers, so they are
# set after the clocks, the case analysis and the loads.
source /opt/signoff/sdc.tcl

# Link records, west edge
foreach n {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival lnk_clk$n]
  set records [get_ports "lnk${n}_m2s_* lnk${n}_s2m_*"]
  set_input_delay {*}$outside -max 400 $records
  set_input_delay {*}$outside -min 20 $records
}

# Verdicts, east edge
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 450 [get_ports vrd_*]
set_output_delay {*}$outside -min -20 [get_ports vrd_*]

# AHB-Lite, north edge
set outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$outside -max 900 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 900 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# ---------------------------------------------------------------- scan ports
# The chains are static in this mode. Each chain's ports are timed in the
# chain's own domain so that no endpoint is left unconstrained. Partition N
# has link chains 9N to 9N+7 and its core chain 9N+8, and the top's own
# chains are 72 to 77 on core_clk and 78 on fab_clk. Inputs keep 250 ps for
# the wire to the partitions' scan pins. Outputs keep only 20 ps outside,
# because a partition's scan_out leaves up to 530 ps after its clock pin
# and the upper partitions lie over 400 um from the south edge.
#
# The flow repairs hold on the scan inputs against a minimum 50 ps below the
# 20 ps that sign-off reads. Their straight links to the partitions run
# on M6 and M7, whose resistance the flow's estimates overstate, and in run
# top-routed-5 they missed hold by up to 38.7 ps after a flow that had met it.
set scan_in_min 20
if {[info exists ::flow_sdc] && $::flow_sdc} {
  set scan_in_min -30
}
set core_in {}
set core_out {}
foreach c {72 73 74 75 76 77} {
  lappend core_in "scan_in\[$c\]"
  lappend core_out "scan_out\[$c\]"
}
foreach n {0 1 2 3 4 5 6 7} {
  set link_in {}
  set link_out {}
  foreach c {0 1 2 3 4 5 6 7} {
    lappend link_in "scan_in\[[expr {9 * $n + $c}]\]"
    lappend link_out "scan_out\[[expr {9 * $n + $c}]\]"
  }
  lappend core_in "scan_in\[[expr {9 * $n + 8}]\]"
  lappend core_out "scan_out\[[expr {9 * $n + 8}]\]"

  set outside [at_mean_arrival lnk_clk$n]
  set_input_delay {*}$outside -max 250 [get_ports $link_in]
  set_input_delay {*}$outside -min $scan_in_min [get_ports $link_in]
  set_output_delay {*}$outside -max 20 [get_ports $link_out]
  set_output_delay {*}$outside -min -20 [get_ports $link_out]
}

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 250 [get_ports $core_in]
set_input_delay {*}$outside -min $scan_in_min [get_ports $core_in]
set_output_delay {*}$outside -max 20 [get_ports $core_out]
set_output_delay {*}$outside -min -20 [get_ports $core_out]

set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 250 [get_ports {scan_in[78]}]
set_input_delay {*}$outside -min $scan_in_min [get_ports {scan_in[78]}]
set_output_delay {*}$outside -max 20 [get_ports {scan_out[78]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[78]}]

# ---------------------------------------------------------------- resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
foreach n {0 1 2 3 4 5 6 7} {
  set_input_delay 0 -clock lnk_clk$n [get_ports lnk_rst_n$n]
}
set resets [get_ports {core_rst_n fab_rst_n lnk_rst_n*}]

# Every reset port is asynchronous and meets a two-flop synchronizer in each
# domain that it clears, so its paths are bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The synchronizer absorbs a release that comes too early, so no reset path
# has a hold check.
set_false_path -hold -from $resets
