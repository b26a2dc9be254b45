# ============================================================================
# cts.mk                   Clock tree settings of the port partition
# ============================================================================

export PRE_CTS_TCL              = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL             = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export CTS_BUF_LIST             = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN        = 10
export CTS_TARGETS              = lnk_clk 350 80 core_clk 150 80
