# ============================================================================
# config.mk                ORFS settings for the top level
# ============================================================================

TOP_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME              = dirchk_top
export DESIGN_NICKNAME          = dirchk_top
export PLATFORM                 = asap7

# ---------------------------------------------------------------- hardened views
# The partition views are written from the partition's placed database, one
# corner per session, by the top-port-views target of flow/top.mk.
PORT_VIEWS  ?= $(PROJECT_ROOT)/build/dirchk_top/port_views
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
SRAMS       := fakeram_256x128 fakeram7_128x64 fakeram_256x64
SRAM_LIBS   := $(foreach m,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS          = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef) \
                                  $(PORT_VIEWS)/dirchk_port.lef
export ADDITIONAL_LIBS          = $(SRAM_LIBS) $(PORT_VIEWS)/dirchk_port_slow.lib

# The partition's layout comes from its own flow. The kit has no layout for
# the SRAMs, which stay empty cells in the merged GDS.
PORT_RESULTS ?= $(PROJECT_ROOT)/build/dirchk_port/results/asap7/dirchk_port/base
export ADDITIONAL_GDS           = $(PORT_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY          = fakeram.*

# ---------------------------------------------------------------- synthesis
# The same settings as the partition. The partitions come in as Liberty
# cells and stay black boxes, and the clock gate and clock mux wrappers are
# read as cell-mapped versions.
RTL_COMMON := $(filter-out %/dirchk_pkg.sv %/dirchk_clk_gate.sv %/dirchk_clk_mux.sv, \
                $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))

export VERILOG_FILES            = $(PROJECT_ROOT)/rtl/common/dirchk_pkg.sv \
                                  $(RTL_COMMON) \
                                  $(COMMON_DIR)/asap7_clk_gate.sv \
                                  $(COMMON_DIR)/asap7_clk_mux.sv \
                                  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export CONSTRAINTS_DIR          = $(PROJECT_ROOT)/constraints
export FLOW_SDC_FILE            = $(TOP_DIR)/flow.sdc
export SDC_FILE                 = $(FLOW_SDC_FILE)
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_REPEATABLE_BUILD   = 1
export SYNTH_ARGS               = -noabc
export ADDER_MAP_FILE           =
export ABC_CLOCK_PERIOD_IN_PS   = 1000

# LVT comes first, so flops, clock gates, clock buffers and ties are LVT.
export ASAP7_USE_VT             = LVT RVT SLVT
export CORNER                   = WC
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/dirchk_port_slow.lib
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/dirchk_port_fast.lib

# ---------------------------------------------------------------- floorplan
# The outline follows from the partition abstract and the SRAM sizes, so
# the first hook sets DIE_AREA and CORE_AREA from the loaded masters. The
# pins follow the placed partitions.
export PRE_FLOORPLAN_TCL        = $(TOP_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL      = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL     = $(TOP_DIR)/pins.tcl
export MACRO_PLACE_HALO         = 2 2
export MACRO_ROWS_HALO_X        = 2
# Rows stop 0.54 um above and below a macro, which leaves twelve rows in
# each 4.32 um channel between partitions for the repeaters of the scan
# links up the column. The SRAMs keep their 2 um placement halo.
export MACRO_ROWS_HALO_Y        = 0.54
export MAX_ROUTING_LAYER        = M7

# Pin sides and macro orientations, as scripts/check_floorplan.tcl holds the
# placed database to them
LINKS := 0 1 2 3 4 5 6 7
export PIN_LAYER_HORIZONTAL     = M4
export PIN_LAYER_VERTICAL       = M5
export PINS_WEST                = $(foreach n,$(LINKS),lnk_clk$(n) lnk_rst_n$(n) \
                                    lnk$(n)_m2s_valid lnk$(n)_m2s_rec lnk$(n)_s2m_valid lnk$(n)_s2m_rec)
export PINS_EAST                = vrd_valid vrd_link vrd_kind vrd_ts vrd_index vrd_class \
                                  vrd_other vrd_flags core_clk fab_clk
export PINS_NORTH               = core_rst_n fab_rst_n ahb_hsel ahb_haddr \
                                  ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot \
                                  ahb_hmastlock ahb_hready ahb_hwdata ahb_hrdata \
                                  ahb_hreadyout ahb_hresp
export PINS_SOUTH               = scan_clk test_mode scan_en scan_in scan_out
export MACRO_ORIENTATIONS       = u_port* R0 u_dir_b*_s0.* MY u_pend_b*.* MY \
                                  u_dir_b*_s1.* R0 u_log.* R0

# ---------------------------------------------------------------- scan swap
export POST_FLOORPLAN_TCL       = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT         = scan_en

# ---------------------------------------------------------------- taps and grid
export TAPCELL_TCL              = $(COMMON_DIR)/tapcell.tcl
export TAP_DISTANCE             = 25
export PDN_TCL                  = $(TOP_DIR)/pdn.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY            = 0.55

# The root muxes are fixed beside their clock ports before global placement,
# as in the partition. The first routed top had its core_clk mux pulled to
# the die's centre, 260 um from the port.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/clock_roots.tcl
export CLOCK_ROOTS              = u_core_clk_mux.u_mux:core_clk u_fab_clk_mux.u_mux:fab_clk
export POST_RESIZE_TCL          = $(TOP_DIR)/place_resize.tcl
export POST_DETAIL_PLACE_TCL    = $(COMMON_DIR)/place_repair.tcl

# ---------------------------------------------------------------- scan chains
# The partitions keep chains 0 to 71. The top stitches its own core chains
# on 72 to 77 and its fab chain on 78.
export POST_GLOBAL_PLACE_TCL    = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_IN_PORT             = scan_in
export SCAN_OUT_PORT            = scan_out
export SCAN_DOMAINS             = core_clk:72-77 fab_clk:78
export SCAN_MAX_LENGTH          = 1000
export SCAN_ASYNC_INPUTS        = core_rst_n fab_rst_n
export SCAN_LANE_WIDTH          = 3.0
export SCAN_PORT_BUFFER         = BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- clock tree
export PRE_CTS_TCL              = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL             = $(TOP_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING   = 1
export CTS_BUF_LIST             = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN        = 10
# Extracted after routing, run top-routed-5 missed setup by 46.3 ps in the
# merge leaves and the 320 ps slew limit on 18 spine pins by up to 31 %,
# where the flow's repair had worked on estimates. Repair therefore aims
# 40 ps and 30 % inside the limits.
export SETUP_SLACK_MARGIN       = 40
export SLEW_MARGIN              = 30
export CAP_MARGIN               = 20
export CTS_TARGETS              = core_clk 600 100 fab_clk 600 100
