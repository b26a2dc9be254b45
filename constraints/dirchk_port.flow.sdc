# ============================================================================
# dirchk_port.flow.sdc     Port partition, both modes for the flow
# ============================================================================

# The functional constraints with test_mode and scan_en left free, and the
# shift clock beside them, so that repair sees functional and shift paths in
# one session. Sign-off reads the two mode files instead.

set ::flow_sdc 1
source $::env(CONSTRAINTS_DIR)/dirchk_port.func.sdc

# ---------------------------------------------------------------- shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# scan_clk reaches the same flops as the functional clocks through the root
# muxes but never at the same time as them.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {lnk_clk core_clk}]

# ---------------------------------------------------------------- shift ports
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000 -add_delay [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_outside -min 20   -add_delay [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 4000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min -20  -add_delay [get_ports {scan_out[*]}]

# Sign-off's shift mode times every other data input 20 ps after scan_clk's
# mean arrival as well. The record registers behind their clock gates take
# scan_clk late, and without these budgets the flow left their link inputs
# 8.3 ps short of hold at FF (run release-6).
set shift_data_inputs [get_ports {m2s_valid m2s_rec[*] s2m_valid s2m_rec[*] evt_pop cnt_sel[*]}]
set_input_delay  {*}$scan_outside -max 4000 -add_delay $shift_data_inputs
set_input_delay  {*}$scan_outside -min 20   -add_delay $shift_data_inputs
