# ============================================================================
# flow.sdc                 Top level, both modes for the flow
# ============================================================================

# The functional constraints with test_mode and scan_en left free, and the
# shift clock beside them, so that repair sees functional and shift paths in
# one session. Sign-off reads the two mode files instead.

set ::flow_sdc 1
source $::env(CONSTRAINTS_DIR)/dirchk_top.func.sdc

# ---------------------------------------------------------------- shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk reaches the same flops as the functional clocks through the root
# muxes but never at the same time as them.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk fab_clk lnk_clk*}]

# ---------------------------------------------------------------- shift ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3500 -add_delay [get_ports {scan_in[*] scan_en}]
# scan_in takes the flow's lower minimum from the functional file.
set_input_delay {*}$scan_outside -min $scan_in_min -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 20 -add_delay [get_ports {scan_en}]
set_output_delay {*}$scan_outside -max 3500 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min -20 -add_delay [get_ports {scan_out[*]}]
