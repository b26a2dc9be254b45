# ============================================================================
# floorplan.mk             Floorplan settings of the port partition
# ============================================================================

# ---------------------------------------------------------------- outline
export PRE_FLOORPLAN_TCL        = $(COMMON_DIR)/core_size.tcl
export FLOORPLAN_UTILIZATION    = 0.58
export FLOORPLAN_ASPECT         = 3.0
export FLOORPLAN_MARGIN         = 1.08

# The outline was frozen with the top's floorplan, which stacks the
# partitions at their height. Release 1.1's clock gates added 30 um2 of cells,
# and the derived die grew to 8,453 um2 (run release-6), over the 8,400 um2
# outline goal.
export FLOORPLAN_DIE            = 158.436 52.920
export MAX_ROUTING_LAYER        = M5

# ---------------------------------------------------------------- pins
# Lists run north to south on the west and east edges, west to east on the
# south edge. Each chain's ports sit beside each other, chain 0 westmost.
export FOOTPRINT_TCL            = $(COMMON_DIR)/place_pins.tcl
export PIN_CORNER_SPACE         = 2.16
export PIN_LAYER_HORIZONTAL     = M4
export PIN_LAYER_VERTICAL       = M5
export PINS_WEST                = m2s_valid m2s_rec lnk_clk lnk_rst_n s2m_valid s2m_rec
export PINS_EAST                = evt_valid evt_data evt_pop core_clk core_rst_n \
                                  lnk_live cnt_sel cnt_data
export PINS_SOUTH               = $(foreach c,0 1 2 3,scan_in[$(c)] scan_out[$(c)]) \
                                  scan_clk test_mode scan_en \
                                  $(foreach c,4 5 6 7 8,scan_in[$(c)] scan_out[$(c)])

# ---------------------------------------------------------------- scan swap
export POST_FLOORPLAN_TCL       = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT         = scan_en

# ---------------------------------------------------------------- taps and grid
export TAPCELL_TCL              = $(COMMON_DIR)/tapcell.tcl
export TAP_DISTANCE             = 25
export PDN_TCL                  = $(COMMON_DIR)/pdn.tcl
export PDN_STRAP_LAYER          = M5
export PDN_STRAP_WIDTH          = 0.12
export PDN_STRAP_SPACING        = 0.072
export PDN_STRAP_PITCH          = 5.4
export PDN_STRAP_OFFSET         = 0.3
