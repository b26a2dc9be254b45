# ============================================================================
# flow.mk                  Port partition stages on OpenROAD-flow-scripts
# ============================================================================

# Each stage runs when the hash of its inputs differs from its stamp, and the
# stamp of the stage before is one of its inputs, so a change restarts the
# flow at the first stage that reads it. File dates play no part.

FLOW_HOME        ?= /opt/orfs/flow
export FLOW_HOME
PORT_DESIGN      := flow/dirchk_port
PORT_WORK        := $(CURDIR)/build/dirchk_port
PORT_RESULTS     := $(PORT_WORK)/results/asap7/dirchk_port/base
PORT_STAMPS      := $(PORT_WORK)/stamps
STAGE            := flow/common/stage.sh

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 is barred because it has no scan twin. The thread count is
# fixed because placement results depend on it.
PORT_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PORT_THREADS     := 8
PORT_SETTINGS    := "text:threads=$(PORT_THREADS)" "text:dont_use=$(PORT_DONT_USE)"
PORT_ORFS         = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/$(PORT_DESIGN)/config.mk WORK_HOME=$(PORT_WORK) \
                      NUM_CORES=$(PORT_THREADS) DONT_USE_CELLS="$(PORT_DONT_USE)"

# ---------------------------------------------------------------- stage inputs
PORT_SYNTH_IN    := $(PORT_DESIGN)/config.mk $(PORT_DESIGN)/synth.mk \
                    $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv)) \
                    flow/common/asap7_clk_gate.sv flow/common/asap7_clk_mux.sv
PORT_SDC_IN      := constraints/dirchk_port.flow.sdc constraints/dirchk_port.func.sdc
PORT_FLOOR_IN    := $(PORT_DESIGN)/floorplan.mk $(PORT_SDC_IN) \
                    flow/common/core_size.tcl flow/common/place_pins.tcl \
                    flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/pdn.tcl
PORT_PLACE_IN    := $(PORT_DESIGN)/place.mk flow/common/clock_roots.tcl \
                    flow/common/scan_stitch.tcl flow/common/place_repair.tcl
PORT_CTS_IN      := $(PORT_DESIGN)/cts.mk $(PORT_SDC_IN) \
                    flow/common/pre_cts.tcl flow/common/post_cts.tcl

.PHONY: port-synth port-floorplan port-place port-cts port-route port-repair port-final port-gds port-abstract
.PHONY: port-check port-image

# ---------------------------------------------------------------- stages
port-synth:
	@$(STAGE) $(PORT_STAMPS)/synth $(PORT_RESULTS)/1_synth.odb $(PORT_SETTINGS) $(PORT_SYNTH_IN) \
	  -- '$(PORT_ORFS) clean_synth && $(PORT_ORFS) synth'

# The floorplan reads the SDC as it is now, so an SDC change restarts the
# flow here and not at synthesis.
port-floorplan: port-synth
	@$(STAGE) $(PORT_STAMPS)/floorplan $(PORT_RESULTS)/2_floorplan.odb $(PORT_STAMPS)/synth $(PORT_FLOOR_IN) \
	  -- 'cp constraints/dirchk_port.flow.sdc $(PORT_RESULTS)/1_synth.sdc && $(PORT_ORFS) do-floorplan'

port-place: port-floorplan
	@$(STAGE) $(PORT_STAMPS)/place $(PORT_RESULTS)/3_place.odb $(PORT_STAMPS)/floorplan $(PORT_PLACE_IN) \
	  -- '$(PORT_ORFS) do-place'

port-cts: port-place
	@$(STAGE) $(PORT_STAMPS)/cts $(PORT_RESULTS)/4_cts.odb $(PORT_STAMPS)/place $(PORT_CTS_IN) \
	  -- '$(PORT_ORFS) do-cts'

# The router stops after a fixed number of rounds, so that a knot it cannot
# clear leaves its markers for the sign-off report instead of running on.
PORT_ROUTE_ROUNDS := 20

port-route: port-cts
	@$(STAGE) $(PORT_STAMPS)/route $(PORT_RESULTS)/5_route.odb $(PORT_STAMPS)/cts \
	  "text:rounds=$(PORT_ROUTE_ROUNDS)" \
	  -- '$(PORT_ORFS) DETAILED_ROUTE_END_ITERATION=$(PORT_ROUTE_ROUNDS) do-route'

# Markers that the router leaves after its rounds are cleared on the routed
# database by routing their nets again (route_repair.tcl). An attempt that
# stops with DRT-1231 on an untouched pin is run again with that pin's net
# ripped up as well, up to PORT_REPAIR_ATTEMPTS attempts
# (route_repair.sh). Its result replaces 5_route.odb, the copy of the
# filled result that the finish stage reads.
PORT_REPAIR_ATTEMPTS := 4
PORT_REPAIR_IN   := flow/common/route_repair.sh flow/common/drt_retry.sh flow/common/route_repair.tcl flow/common/eco_route.tcl \
                    flow/common/eco_extract.tcl

port-repair: port-route
	@$(STAGE) $(PORT_STAMPS)/repair $(PORT_RESULTS)/5_4_route_repair.odb $(PORT_STAMPS)/route $(PORT_REPAIR_IN) \
	  "text:attempts=$(PORT_REPAIR_ATTEMPTS)" \
	  -- 'flow/common/route_repair.sh $(PORT_REPAIR_ATTEMPTS) $(PORT_RESULTS) \
	        $(PORT_WORK)/logs/asap7/dirchk_port/base $(PORT_WORK)/reports/asap7/dirchk_port/base $(PORT_ORFS) && \
	      cp $(PORT_RESULTS)/5_4_route_repair.odb $(PORT_RESULTS)/5_route.odb'

port-final: port-repair
	@$(STAGE) $(PORT_STAMPS)/final $(PORT_RESULTS)/6_final.odb $(PORT_STAMPS)/repair \
	  -- '$(PORT_ORFS) do-finish'

port-gds: port-final
	@$(STAGE) $(PORT_STAMPS)/gds $(PORT_RESULTS)/6_final.gds $(PORT_STAMPS)/final \
	  -- '$(PORT_ORFS) do-gds'

port-abstract: port-final
	@$(STAGE) $(PORT_STAMPS)/abstract $(PORT_RESULTS)/dirchk_port.lef $(PORT_STAMPS)/final \
	  -- '$(PORT_ORFS) do-generate_abstract'

# ---------------------------------------------------------------- checks
# The placed database against each mode's constraints, then against the
# floorplan and scan targets. Any finding fails the target.
port-check: port-place
	@for mode in func shift flow; do \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_ODB=$(PORT_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/constraints/dirchk_port.$$mode.sdc \
	    CHECK_MODE=$$mode || exit 1; \
	done
	@$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PORT_RESULTS)/3_place.odb CHECK_LIMITS=$(CURDIR)/signoff/dirchk_port.limits.toml \
	  CHECK_UTILIZATION_TOLERANCE=0.03 MACRO_HALO=2.0 CHECK_CHAINS=1

PORT_IMAGE_STAGE ?= 6_final

port-image:
	@QT_QPA_PLATFORM=offscreen $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image \
	  CHECK_ODB=$(PORT_RESULTS)/$(PORT_IMAGE_STAGE).odb IMAGE_FILE=$(PORT_WORK)/dirchk_port_$(PORT_IMAGE_STAGE).png
