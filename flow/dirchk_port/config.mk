# ============================================================================
# config.mk                ORFS design settings of the port partition
# ============================================================================

PORT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PORT_DIR)/../..)
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME              = dirchk_port
export DESIGN_NICKNAME          = dirchk_port
export PLATFORM                 = asap7
export CONSTRAINTS_DIR          = $(PROJECT_ROOT)/constraints
export FLOW_SDC_FILE            = $(CONSTRAINTS_DIR)/dirchk_port.flow.sdc

# LVT comes first, so flops, clock gates, clock buffers and ties are LVT.
export ASAP7_USE_VT             = LVT RVT SLVT
export CORNER                   = WC
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES)

include $(PORT_DIR)/synth.mk
include $(PORT_DIR)/floorplan.mk
include $(PORT_DIR)/place.mk
include $(PORT_DIR)/cts.mk
