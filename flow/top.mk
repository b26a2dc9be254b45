# ============================================================================
# top.mk                   Top-level stages on OpenROAD-flow-scripts
# ============================================================================

# The stages follow flow/flow.mk: each runs when the hash of its inputs
# differs from its stamp, and the stamp of the stage before is one of its
# inputs.

FLOW_HOME        ?= /opt/orfs/flow
TOP_DESIGN       := flow/dirchk_top
TOP_WORK         := $(CURDIR)/build/dirchk_top
TOP_RESULTS      := $(TOP_WORK)/results/asap7/dirchk_top/base
# The routed database goes through an ECO stage, whose result is the eco
# variant; the final report and the GDS are written there.
TOP_ECO_RESULTS  := $(TOP_WORK)/results/asap7/dirchk_top/eco
# A touch-up stage then sets the SRAM clock leads on the routed result, and
# a swap stage changes the threshold voltage of listed cells on the touched
# result; its variant, swap, holds the final report, the GDS and the hand-off
# views.
TOP_TOUCH_RESULTS := $(TOP_WORK)/results/asap7/dirchk_top/touch
TOP_SWAP_RESULTS := $(TOP_WORK)/results/asap7/dirchk_top/swap
TOP_FINAL_RESULTS := $(TOP_SWAP_RESULTS)
TOP_STAMPS       := $(TOP_WORK)/stamps
TOP_STAGE        := flow/common/stage.sh
PORT_VIEWS       ?= $(TOP_WORK)/port_views

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line, as for the partition. DFFHQx4 has no scan twin.
TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
TOP_THREADS      := 8
TOP_SETTINGS     := "text:threads=$(TOP_THREADS)" "text:dont_use=$(TOP_DONT_USE)"
TOP_ORFS          = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/$(TOP_DESIGN)/config.mk WORK_HOME=$(TOP_WORK) \
                      NUM_CORES=$(TOP_THREADS) PORT_VIEWS=$(PORT_VIEWS) \
                      DONT_USE_CELLS="$(TOP_DONT_USE)"

# ---------------------------------------------------------------- stage inputs
TOP_VIEWS_IN     := $(PORT_VIEWS)/dirchk_port.lef $(PORT_VIEWS)/dirchk_port_slow.lib \
                    $(PORT_VIEWS)/dirchk_port_fast.lib
TOP_SYNTH_IN     := $(TOP_DESIGN)/config.mk $(TOP_VIEWS_IN) \
                    $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
                    flow/common/asap7_clk_gate.sv flow/common/asap7_clk_mux.sv
TOP_SDC_IN       := $(TOP_DESIGN)/flow.sdc constraints/dirchk_top.func.sdc
TOP_FLOOR_IN     := $(TOP_SDC_IN) $(TOP_DESIGN)/regions.tcl $(TOP_DESIGN)/outline.tcl \
                    $(TOP_DESIGN)/macros.tcl $(TOP_DESIGN)/pins.tcl flow/common/scan_swap.tcl \
                    $(TOP_DESIGN)/pdn.tcl flow/common/tapcell.tcl
TOP_PLACE_IN     := $(TOP_DESIGN)/place_resize.tcl flow/common/scan_stitch.tcl \
                    flow/common/place_repair.tcl flow/common/clock_roots.tcl
TOP_CTS_IN       := $(TOP_SDC_IN) $(TOP_DESIGN)/cts_pre.tcl $(TOP_DESIGN)/cts_post.tcl \
                    flow/common/pre_cts.tcl flow/common/post_cts.tcl
TOP_ROUTE_IN     := $(TOP_DESIGN)/config.mk
TOP_RIP_PINS     := $(TOP_DESIGN)/rip_pins.txt
TOP_TOUCH_IN     := $(TOP_RIP_PINS) $(TOP_DESIGN)/eco_touch.tcl flow/common/eco_route.tcl $(TOP_DESIGN)/eco_rip.tcl \
                    $(TOP_DESIGN)/eco_retry.sh
TOP_SWAP_IN      := $(TOP_DESIGN)/eco_swap.tcl $(TOP_DESIGN)/swaps.txt
TOP_ECO_IN       := $(TOP_RIP_PINS) $(TOP_DESIGN)/eco.tcl $(TOP_DESIGN)/eco_clock.tcl $(TOP_DESIGN)/clock_arrival.tcl flow/common/eco_extract.tcl \
                    flow/common/eco_route.tcl $(TOP_DESIGN)/eco_rip.tcl $(TOP_DESIGN)/eco_retry.sh

.PHONY: top-port-views top-synth top-floorplan top-place top-cts top-route top-eco top-touch top-swap top-final top-gds
.PHONY: top-report top-check top-image

# ---------------------------------------------------------------- partition views
# Views of the routed partition, written in one session a corner because a
# session with several corners gives every view the slow clock to output.
# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' too, so the views come from the SDC without those lines.
# Its arcs are scalars at the input slew of that SDC, and at zero slew the
# core inputs that the top drives over long routes were timed too early: in
# run release-7 the flat netlist counted 56 ps more on u_port7/cnt_sel[1]
# than the view. Their setup arcs are therefore written at VIEW_INPUT_SLEW
# (hold arcs stay at zero slew), and view_slew.tcl gives those pins that
# slew as their max_transition, so that the top's repair keeps to it.
VIEW_INPUT_SLEW  := 40
VIEW_SLEW_PORTS  := cnt_sel evt_pop core_rst_n
PORT_RESULTS     ?= $(CURDIR)/build/dirchk_port/results/asap7/dirchk_port/base
PORT_SOURCE      ?= 6_final
VIEW_WORK        := $(TOP_WORK)/port_abstract
VIEW_RESULTS     := $(VIEW_WORK)/results/asap7/dirchk_port/base
PORT_VIEW_ORFS    = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/dirchk_port/config.mk WORK_HOME=$(VIEW_WORK) \
                      NUM_CORES=$(TOP_THREADS) ABSTRACT_SOURCE=$(PORT_SOURCE) \
                      'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES)' \
                      'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
                      'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES)'
PORT_VIEW_FILES  := $(PORT_RESULTS)/$(PORT_SOURCE).odb $(if $(filter 6_%,$(PORT_SOURCE)),$(PORT_RESULTS)/$(PORT_SOURCE).spef)

.PHONY: top-port-views-build
top-port-views:
	@$(TOP_STAGE) $(TOP_STAMPS)/views $(PORT_VIEWS)/dirchk_port.lef "text:source=$(PORT_SOURCE)" \
	  "text:slew=$(VIEW_INPUT_SLEW) $(VIEW_SLEW_PORTS)" \
	  $(PORT_VIEW_FILES) $(PORT_RESULTS)/$(PORT_SOURCE).sdc $(TOP_DESIGN)/drop_tree_paths.tcl \
	  $(TOP_DESIGN)/view_slew.tcl \
	  -- '$(MAKE) --no-print-directory top-port-views-build'

top-port-views-build:
	rm -rf $(VIEW_WORK)
	mkdir -p $(VIEW_RESULTS) $(PORT_VIEWS)
	cp $(PORT_VIEW_FILES) $(VIEW_RESULTS)/
	awk '/^set_driving_cell/ { skip = 1 } skip { if (!/\\$$/) skip = 0; next } { print }' \
	  $(PORT_RESULTS)/$(PORT_SOURCE).sdc > $(VIEW_RESULTS)/$(PORT_SOURCE).sdc
	echo 'set_input_transition -max $(VIEW_INPUT_SLEW) [get_ports {$(foreach port,$(VIEW_SLEW_PORTS),$(port)*)}]' \
	  >> $(VIEW_RESULTS)/$(PORT_SOURCE).sdc
	for corner in slow typ fast; do \
	  $(PORT_VIEW_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(VIEW_RESULTS)/dirchk_port_$$corner.lib $(PORT_VIEWS)/ || exit 1; \
	  tclsh $(TOP_DESIGN)/view_slew.tcl $(PORT_VIEWS)/dirchk_port_$$corner.lib \
	    $(VIEW_INPUT_SLEW) $(VIEW_SLEW_PORTS) || exit 1; \
	  $(if $(filter 3_%,$(PORT_SOURCE)),tclsh $(TOP_DESIGN)/drop_tree_paths.tcl \
	    $(PORT_VIEWS)/dirchk_port_$$corner.lib || exit 1;) \
	done
	cp $(VIEW_RESULTS)/dirchk_port.lef $(PORT_VIEWS)/

# ---------------------------------------------------------------- stages
top-synth:
	@$(TOP_STAGE) $(TOP_STAMPS)/synth $(TOP_RESULTS)/1_synth.odb $(TOP_SETTINGS) $(TOP_SYNTH_IN) \
	  -- '$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth'

# The floorplan reads the SDC as it is now, so an SDC change restarts the
# flow here and not at synthesis.
top-floorplan: top-synth
	@$(TOP_STAGE) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/synth $(TOP_FLOOR_IN) \
	  -- 'cp $(TOP_DESIGN)/flow.sdc $(TOP_RESULTS)/1_synth.sdc && $(TOP_ORFS) do-floorplan'

top-place: top-floorplan
	@$(TOP_STAGE) $(TOP_STAMPS)/place $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/floorplan $(TOP_PLACE_IN) \
	  -- '$(TOP_ORFS) do-place'

top-cts: top-place
	@$(TOP_STAGE) $(TOP_STAMPS)/cts $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/place $(TOP_CTS_IN) \
	  -- '$(TOP_ORFS) do-cts'

top-route: top-cts
	@$(TOP_STAGE) $(TOP_STAMPS)/route $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/cts $(TOP_ROUTE_IN) \
	  -- '$(TOP_ORFS) do-route'

# Slew, setup and hold repaired on the extracted routed database; only the
# nets whose pins change are routed again. Extraction runs in a session of
# its own. The first pass also balances the clock tree (eco_clock.tcl) and
# reroutes some 1,800 nets, whose routes then differ from the estimates that
# it repaired on, so a second pass repairs again on the first pass's own
# extraction, without the clock step. The run target of the flow does not
# pass on a failure, so the stage checks for each result.
#
# top_pass gives the run command of one pass: $(1) the folder of the
# database and SDC that it reads, $(2) the folder of its extraction and
# result. top_route_pass runs a pass that routes through eco_retry.sh, with
# $(3) its script and $(4) its log stem (attempt N logs to $(4)_N.log), and
# the stage's pin file $(5), whose nets every route of the stage rips up.
# top_two_pass gives a stage's command: $(1) the folder that it reads, $(2)
# its results folder (the first pass writes into pass1 there), $(3) the
# first pass's script, $(4) to $(7) the log stems of its four steps; the
# second pass is eco.tcl's repair without the clock step. The stage's pin
# file is a copy of TOP_RIP_PINS (eco_rip.tcl reads it): pins whose nets
# every route rips up, because an ECO route of an earlier run stopped on or
# beside them with DRT-1231. A first attempt that stops so is followed by
# one that routes every net again (eco_retry.sh).
TOP_LOGS     := $(TOP_WORK)/logs/asap7/dirchk_top/base
top_pass     = $(TOP_ORFS) run ECO_ODB=$(1)/5_route.odb ECO_SDC=$(1)/5_route.sdc \
                 ECO_SPEF=$(2)/5_route_in.spef ECO_RESULTS=$(2)
top_route_pass = bash $(TOP_DESIGN)/eco_retry.sh $(2)/5_route.odb $(TOP_LOGS) $(4) -- \
                 $(call top_pass,$(1),$(2)) RUN_SCRIPT=$(CURDIR)/$(TOP_DESIGN)/$(3) ECO_RIP_PINS_FILE=$(5)
top_two_pass = rm -rf $(2) && mkdir -p $(2)/pass1 && cp $(TOP_RIP_PINS) $(2)/rip_pins.txt && \
	      $(call top_pass,$(1),$(2)/pass1) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=$(4) && \
	      test -s $(2)/pass1/5_route_in.spef && \
	      $(call top_route_pass,$(1),$(2)/pass1,$(3),$(5),$(2)/rip_pins.txt) && \
	      $(call top_pass,$(2)/pass1,$(2)) ECO_CLOCK=0 RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=$(6) && \
	      test -s $(2)/5_route_in.spef && \
	      $(call top_route_pass,$(2)/pass1,$(2),eco.tcl,$(7),$(2)/rip_pins.txt) ECO_CLOCK=0

top-eco: top-route
	@$(TOP_STAGE) $(TOP_STAMPS)/eco $(TOP_ECO_RESULTS)/5_route.odb $(TOP_STAMPS)/route $(TOP_ECO_IN) \
	  -- '$(call top_two_pass,$(TOP_RESULTS),$(TOP_ECO_RESULTS),eco.tcl,5_4_eco_extract,5_5_eco,5_6_eco_extract,5_7_eco_repair)'

# SRAM clock leads set on the ECO stage's routed result by resizing, and if
# need be moving up, the buffers that drive each SRAM clock pin alone
# (eco_touch.tcl), on an extraction of its own; then the ECO stage's repair
# pass, without its clock step, on the touched database's extraction.
top-touch: top-eco
	@$(TOP_STAGE) $(TOP_STAMPS)/touch $(TOP_TOUCH_RESULTS)/5_route.odb $(TOP_STAMPS)/eco $(TOP_TOUCH_IN) \
	  -- '$(call top_two_pass,$(TOP_ECO_RESULTS),$(TOP_TOUCH_RESULTS),eco_touch.tcl,5_8_touch_extract,5_9_touch,5_10_touch_extract,5_11_touch_repair)'

# Threshold-voltage swaps listed in swaps.txt, each with the miss that it
# mends, on the touched result (eco_swap.tcl): the flavors of a cell share
# their layout, so nothing is placed or routed again. The list names cells of
# one layout, and a cell whose master differs from the list stops the stage.
top-swap: top-touch
	@$(TOP_STAGE) $(TOP_STAMPS)/swap $(TOP_SWAP_RESULTS)/5_route.odb $(TOP_STAMPS)/touch $(TOP_SWAP_IN) \
	  -- 'rm -rf $(TOP_SWAP_RESULTS) && mkdir -p $(TOP_SWAP_RESULTS) && \
	      $(TOP_ORFS) run ECO_ODB=$(TOP_TOUCH_RESULTS)/5_route.odb ECO_SDC=$(TOP_TOUCH_RESULTS)/5_route.sdc \
	        ECO_RESULTS=$(TOP_SWAP_RESULTS) ECO_SWAP_LIST=$(CURDIR)/$(TOP_DESIGN)/swaps.txt \
	        RUN_SCRIPT=$(CURDIR)/$(TOP_DESIGN)/eco_swap.tcl RUN_LOG_NAME_STEM=5_12_swap && \
	      test -s $(TOP_SWAP_RESULTS)/5_route.odb'

top-final: top-swap
	@$(TOP_STAGE) $(TOP_STAMPS)/final $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_STAMPS)/swap \
	  -- '$(TOP_ORFS) FLOW_VARIANT=swap do-finish'

# The merged layout takes the partition's own.
top-gds: top-final
	@$(TOP_STAGE) $(TOP_STAMPS)/gds $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_STAMPS)/final \
	  $(PORT_RESULTS)/6_final.gds -- '$(TOP_ORFS) FLOW_VARIANT=swap do-gds'

# ---------------------------------------------------------------- placed checks
top-report: top-place
	@$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_DESIGN)/report_place.tcl RUN_LOG_NAME_STEM=report_place

# The placed database against each mode's constraints, then against the
# floorplan and scan targets. The top has no utilization target, so the
# floorplan check leaves that figure out.
top-check: top-place
	@for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/constraints/dirchk_top.$$mode.sdc \
	    CHECK_MODE=$$mode || exit 1; \
	done
	@$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/$(TOP_DESIGN)/flow.sdc CHECK_MODE=flow
	@$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_LIMITS=$(CURDIR)/signoff/dirchk_top.limits.toml \
	  FLOORPLAN_ASPECT=0.5 FLOORPLAN_UTILIZATION= CHECK_UTILIZATION_TOLERANCE=0.05 \
	  MACRO_HALO=2.0 CHECK_CHAINS=1

TOP_IMAGE_STAGE  ?= 6_final

top-image:
	@QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image \
	  CHECK_ODB=$(TOP_FINAL_RESULTS)/$(TOP_IMAGE_STAGE).odb IMAGE_FILE=$(TOP_WORK)/dirchk_top_$(TOP_IMAGE_STAGE).png
