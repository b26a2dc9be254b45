# ============================================================================
# place.mk                 Placement settings of the port partition
# ============================================================================

export PLACE_DENSITY            = 0.66

# Repair aims 20 % inside the slew limit. With the stock margin a repair
# buffer drove 31 loads at 0.362 ns of routed slew against 0.32 ns
# (run release-6).
export SLEW_MARGIN              = 20

# ---------------------------------------------------------------- clock roots
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/clock_roots.tcl
export CLOCK_ROOTS              = u_lnk_clk_mux.u_mux:lnk_clk u_core_clk_mux.u_mux:core_clk

# ---------------------------------------------------------------- scan chains
export POST_GLOBAL_PLACE_TCL    = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_IN_PORT             = scan_in
export SCAN_OUT_PORT            = scan_out
export SCAN_DOMAINS             = lnk_clk:0-7 core_clk:8
export SCAN_MAX_LENGTH          = 1000
export SCAN_ASYNC_INPUTS        = lnk_rst_n core_rst_n
export SCAN_LANE_WIDTH          = 3.0
export SCAN_PORT_BUFFER         = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL    = $(COMMON_DIR)/place_repair.tcl
