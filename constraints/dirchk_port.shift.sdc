# ============================================================================
# dirchk_port.shift.sdc    Port partition, scan shift mode
# ============================================================================

# Units are ps and fF. Names are ports and leaf pins of the flat netlist.

# ---------------------------------------------------------------- clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode
# Both root muxes select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are held low while the chains shift.
set_case_analysis 0 [get_ports {lnk_clk core_clk}]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- scan ports
# The top passes the chains straight through to its south pins, so 4 ns of the
# 10 ns period is left to it on each side. scan_en is timed as an input and
# not held at 1, because OpenSTA launches nothing from an SDFH whose SE is a
# constant 1, and because the capture cycles between shifts are timed so too.
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_outside -min 20   [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min -20  [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- functional ports
# Functional inputs are held by the tester and outputs are not observed while
# shifting. They are timed on scan_clk with the scan budgets so that every
# endpoint is constrained.
set functional_inputs [get_ports {m2s_valid m2s_rec[*] s2m_valid s2m_rec[*] evt_pop cnt_sel[*]}]
set functional_outputs [get_ports {evt_valid evt_data[*] lnk_live cnt_data[*]}]

set_input_delay  {*}$scan_outside -max 4000 $functional_inputs
set_input_delay  {*}$scan_outside -min 20   $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs

# The mean arrival of scan_clk is set by the link-domain registers, and the
# core-domain registers that launch these outputs sit 59 ps (FF) to 95 ps
# (SS) before it. The top's merge leaves capture them on the core tree, which
# the top aligns to those registers, so their hold budget counts from 40 ps
# before the mean.
set_output_delay {*}$scan_outside -min 40   $functional_outputs

# ---------------------------------------------------------------- resets
# The reset inputs are asynchronous in this mode too and enter only the
# reset synchronizers, so they keep the functional bound and no hold check.
set_input_delay {*}$scan_outside 0 [get_ports {lnk_rst_n core_rst_n}]

# lnk_rst_n into its synchronizers in both domains
set lnk_reset_sync [get_pins -hierarchical {u_lnk_rst_sync.u_sync.stage1*/D u_lnk_rst_at_core.u_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports lnk_rst_n] -to $lnk_reset_sync
set_false_path -hold                     -from [get_ports lnk_rst_n] -to $lnk_reset_sync

# core_rst_n into its synchronizers in both domains
set core_reset_sync [get_pins -hierarchical {u_core_rst_sync.u_sync.stage1*/D u_core_rst_at_lnk.u_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold                     -from [get_ports core_rst_n] -to $core_reset_sync
