# ============================================================================
# dirchk_top.shift.sdc     Top level, scan shift mode
# ============================================================================

# Units are ps and fF. scan_clk reaches every register through the root muxes
# of the top and of each partition.

# ---------------------------------------------------------------- scan_clk
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ---------------------------------------------------------------- mode
# Shift mode selects scan_clk at every root mux.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while the tester shifts.
set_case_analysis 0 [get_ports {core_clk fab_clk lnk_clk*}]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The partitions leave 4 ns of the period on each side of their scan pins.
# The top passes their chains straight through and keeps 500 ps of that for
# the wire from its south pins.
set_input_delay {*}$outside -max 3500 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 3500 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]

# Functional outputs are not observed while shifting. They take the scan
# budgets so that every endpoint is constrained.
set data_outputs [get_ports {vrd_* ahb_*} -filter "direction == output"]

# The tester holds the AHB inputs while shifting. The fab_clk registers take
# scan_clk behind the root mux and the fab_clk delay chain, about 300 ps
# after the core registers, so the inputs change no earlier than 1 ns after
# the scan_clk edge, as the link inputs below do.
set data_inputs [get_ports {ahb_*} -filter "direction == input"]
set_input_delay {*}$outside -max 3500 $data_inputs
set_input_delay {*}$outside -min 1000 $data_inputs

# The partitions' link-domain registers take scan_clk up to 700 ps after the
# top's own registers, because their scan_clk pins are delayed to match the
# core tree at the merge leaves. The tester therefore changes the link inputs
# no earlier than 1 ns after the scan_clk edge.
set link_inputs [get_ports {lnk*_m2s_* lnk*_s2m_*}]
set_input_delay {*}$outside -max 3500 $link_inputs
set_input_delay {*}$outside -min 1000 $link_inputs
# The tester does not strobe the functional outputs while shifting, so they
# need hold for no more than 1 ns before the scan_clk edge.
set_output_delay {*}$outside -max 3500 $data_outputs
set_output_delay {*}$outside -min 1000 $data_outputs

# ---------------------------------------------------------------- resets
set resets [get_ports {core_rst_n fab_rst_n lnk_rst_n*}]
set_input_delay 0 -clock scan_clk $resets

# Every reset port is asynchronous and meets a two-flop synchronizer in each
# domain that it clears, so its paths are bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The synchronizer absorbs a release that comes too early, so no reset path
# has a hold check.
set_false_path -hold -from $resets
