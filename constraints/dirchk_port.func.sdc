# ============================================================================
# dirchk_port.func.sdc     Port partition, functional mode
# ============================================================================

# Units are ps and fF. Names are ports and leaf pins of the flat netlist.

# ---------------------------------------------------------------- clocks
create_clock -name lnk_clk  -period 999.7 [get_ports lnk_clk]
create_clock -name core_clk -period 1000  [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks {lnk_clk core_clk}]
set_clock_uncertainty -hold  10 [get_clocks {lnk_clk core_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode
# The flow reads this file through dirchk_port.flow.sdc with ::flow_sdc set,
# leaving test_mode and scan_en free so that shift paths are repaired too.
if {![info exists ::flow_sdc] || !$::flow_sdc} {
  # Both root muxes select the functional clocks.
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops load D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # The shift clock is held low in this mode.
  set_case_analysis 0 [get_ports scan_clk]
}

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- link interface
set lnk_outside [at_mean_arrival lnk_clk]
set link_inputs [get_ports {m2s_valid m2s_rec[*] s2m_valid s2m_rec[*]}]

set_input_delay {*}$lnk_outside -max 430 $link_inputs
set_input_delay {*}$lnk_outside -min 20  $link_inputs

# ---------------------------------------------------------------- event interface
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 700 [get_ports evt_pop]
set_input_delay  {*}$core_outside -min 20  [get_ports evt_pop]
set_output_delay {*}$core_outside -max 800 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_outside -min -20 [get_ports {evt_valid evt_data[*]}]

# ---------------------------------------------------------------- counter interface
# cnt_sel selects among the synchronized counters ahead of its first register,
# so it leaves 500 ps to the top's AHB register and wires. cnt_data and
# lnk_live leave flops, as the event port does, and take its budget. The top
# reads cnt_data on fab_clk with wait states, but these budgets need no
# multicycle path at either level.
set_input_delay  {*}$core_outside -max 500 [get_ports {cnt_sel[*]}]
set_input_delay  {*}$core_outside -min 20  [get_ports {cnt_sel[*]}]
set_output_delay {*}$core_outside -max 800 [get_ports {cnt_data[*] lnk_live}]
set_output_delay {*}$core_outside -min -20 [get_ports {cnt_data[*] lnk_live}]

# ---------------------------------------------------------------- scan ports
# Chains 0 to 7 are lnk_clk chains and chain 8 the core_clk chain. Their
# ports are static in this mode and are timed in their chain's domain only so
# that no endpoint is left unconstrained, with half the period left to the top.
set lnk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set lnk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$lnk_outside  -max 500 $lnk_scan_in
set_input_delay  {*}$lnk_outside  -min 20  $lnk_scan_in
set_output_delay {*}$lnk_outside  -max 500 $lnk_scan_out
set_output_delay {*}$lnk_outside  -min -20 $lnk_scan_out
set_input_delay  {*}$core_outside -max 500 [get_ports {scan_in[8]}]
set_input_delay  {*}$core_outside -min 20  [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$core_outside -min -20 [get_ports {scan_out[8]}]

# ---------------------------------------------------------------- resets
# The reset inputs are asynchronous and each enters only two-flop reset
# synchronizers, one in each domain. The zero input delay gives their paths a
# start, and the bound replaces the check. It keeps the reset skew between the
# two domains below one cycle, and hold has no meaning on them.
set_input_delay {*}$lnk_outside  0 [get_ports lnk_rst_n]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]

# lnk_rst_n into its synchronizers in both domains
set lnk_reset_sync [get_pins -hierarchical {u_lnk_rst_sync.u_sync.stage1*/D u_lnk_rst_at_core.u_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports lnk_rst_n] -to $lnk_reset_sync
set_false_path -hold                     -from [get_ports lnk_rst_n] -to $lnk_reset_sync

# core_rst_n into its synchronizers in both domains
set core_reset_sync [get_pins -hierarchical {u_core_rst_sync.u_sync.stage1*/D u_core_rst_at_lnk.u_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold                     -from [get_ports core_rst_n] -to $core_reset_sync

# ---------------------------------------------------------------- crossings
# Every path between lnk_clk and core_clk ends in a two-flop synchronizer or
# at a FIFO row read after its pointer has been synchronized. Each is bounded
# to 900 ps without clock latency, below the 999.7 ps source period, so a Gray
# code never shows two steps at once and a row is stable before it is read.
# Hold is not checked across the unrelated clocks.

# FIFO write pointer into the core domain
set wptr_sync [get_pins -hierarchical {u_read.u_wptr_sync.stage1*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks lnk_clk] -to $wptr_sync
set_false_path -hold                    -from [get_clocks lnk_clk] -to $wptr_sync

# FIFO read pointer into the link domain
set rptr_sync [get_pins -hierarchical {u_write.u_rptr_sync.stage1*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $rptr_sync
set_false_path -hold                    -from [get_clocks core_clk] -to $rptr_sync

# FIFO rows into the head and next registers and the read pointer
set fifo_rows [get_pins -hierarchical {u_write.g_row*.row*/CLK}]
set_max_delay 900 -ignore_clock_latency -from $fifo_rows -to [get_clocks core_clk]
set_false_path -hold                    -from $fifo_rows -to [get_clocks core_clk]

# Gray counters into the readout
set counter_sync [get_pins -hierarchical {u_readout.u_sync.stage1*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks lnk_clk] -to $counter_sync
set_false_path -hold                    -from [get_clocks lnk_clk] -to $counter_sync

# Reset handshake, link request and write acknowledge into the core domain
set handshake_core [get_pins -hierarchical {u_reset.u_to_core.stage1*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks lnk_clk] -to $handshake_core
set_false_path -hold                    -from [get_clocks lnk_clk] -to $handshake_core

# Reset handshake, core hold into the link domain
set handshake_lnk [get_pins -hierarchical {u_reset.u_to_lnk.stage1*/D}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $handshake_lnk
set_false_path -hold                    -from [get_clocks core_clk] -to $handshake_lnk
