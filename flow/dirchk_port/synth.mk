# ============================================================================
# synth.mk                 Synthesis settings of the port partition
# ============================================================================

# The clock gate and root mux wrappers are read as cell-mapped versions.
RTL_COMMON := $(filter-out %/dirchk_pkg.sv %/dirchk_clk_gate.sv %/dirchk_clk_mux.sv, \
                $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))

export VERILOG_FILES            = $(PROJECT_ROOT)/rtl/common/dirchk_pkg.sv \
                                  $(RTL_COMMON) \
                                  $(COMMON_DIR)/asap7_clk_gate.sv \
                                  $(COMMON_DIR)/asap7_clk_mux.sv \
                                  $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv))
export SDC_FILE                 = $(FLOW_SDC_FILE)
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_REPEATABLE_BUILD   = 1
export SYNTH_ARGS               = -noabc
export ADDER_MAP_FILE           =
export ABC_CLOCK_PERIOD_IN_PS   = 999
