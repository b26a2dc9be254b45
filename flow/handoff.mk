# ============================================================================
# handoff.mk               Hand-off views of both levels
# ============================================================================

# The views come from each level's final database as it stands, so the
# stages up to top-gds must have run first. No flow stage runs from here.

HANDOFF          := $(CURDIR)/build/handoff
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS  := slow typ fast

.PHONY: handoff handoff-port handoff-top handoff-top-views handoff-top-views-build handoff-arrival

# ---------------------------------------------------------------- file lists
HANDOFF_PORT     := $(HANDOFF)/dirchk_port
HANDOFF_TOP      := $(HANDOFF)/dirchk_top
HANDOFF_PORT_FILES := $(addprefix $(HANDOFF_PORT)/dirchk_port,.gds .lef .v .spef .func.sdc .shift.sdc \
                        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
HANDOFF_TOP_FILES  := $(addprefix $(HANDOFF_TOP)/dirchk_top,.gds .lef .v .spef .func.sdc .shift.sdc \
                        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

# Fails on any listed file that is missing or empty, then lists them all.
handoff_list = failed=0; \
  for file in $(1); do \
    test -s $$file || { echo "handoff: $$file is missing or empty" >&2; failed=1; }; \
  done; \
  test $$failed = 0 || exit 1; \
  ls -l $(1)

# ---------------------------------------------------------------- partition
# The LEF and Liberty are the views that the top is built on, copied from
# PORT_VIEWS as top-port-views left them, so the hand-off never holds a
# second characterization of the partition.
handoff-port:
	rm -rf $(HANDOFF_PORT)
	mkdir -p $(HANDOFF_PORT)
	cp $(PORT_RESULTS)/6_final.gds $(HANDOFF_PORT)/dirchk_port.gds
	cp $(PORT_RESULTS)/6_final.v $(HANDOFF_PORT)/dirchk_port.v
	cp $(PORT_RESULTS)/6_final.spef $(HANDOFF_PORT)/dirchk_port.spef
	cp $(PORT_VIEWS)/dirchk_port.lef $(HANDOFF_PORT)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PORT_VIEWS)/dirchk_port_$$corner.lib $(HANDOFF_PORT)/ || exit 1; \
	done
	for mode in func shift; do \
	  cp constraints/dirchk_port.$$mode.sdc $(HANDOFF_PORT)/ || exit 1; \
	done
	@$(call handoff_list,$(HANDOFF_PORT_FILES))

# ---------------------------------------------------------------- top views
# One ORFS session a corner, as for the partition views. Each corner reads
# the partition view and the kit's cells of that corner beside the SRAMs'
# typical view. The flow SDC is read again in place of the final one, since
# the final one also holds the tree stage's hold false path on the link
# inputs, which would leave those pins without hold arcs. Its functional
# part is read without set_driving_cell, for the reason given in top.mk.
TOP_VIEW_WORK    := $(TOP_WORK)/top_abstract
TOP_VIEW_RESULTS := $(TOP_VIEW_WORK)/results/asap7/dirchk_top/base
TOP_VIEW_SDC     := $(TOP_VIEW_WORK)/constraints
TOP_VIEW_ORFS     = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/$(TOP_DESIGN)/config.mk WORK_HOME=$(TOP_VIEW_WORK) \
                      NUM_CORES=$(HANDOFF_THREADS) PORT_VIEWS=$(PORT_VIEWS) CONSTRAINTS_DIR=$(TOP_VIEW_SDC) \
                      'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(PORT_VIEWS)/dirchk_port_slow.lib' \
                      'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(PORT_VIEWS)/dirchk_port_typ.lib' \
                      'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(PORT_VIEWS)/dirchk_port_fast.lib'
TOP_VIEW_FILES   := $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef

handoff-top-views:
	@$(TOP_STAGE) $(TOP_STAMPS)/handoff_views $(TOP_VIEW_RESULTS)/dirchk_top.lef \
	  $(TOP_VIEW_FILES) $(TOP_SDC_IN) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS)/dirchk_port_$(corner).lib) \
	  -- '$(MAKE) --no-print-directory handoff-top-views-build'

handoff-top-views-build:
	rm -rf $(TOP_VIEW_WORK)
	mkdir -p $(TOP_VIEW_RESULTS) $(TOP_VIEW_SDC)
	cp $(TOP_VIEW_FILES) $(TOP_VIEW_RESULTS)/
	cp $(TOP_DESIGN)/flow.sdc $(TOP_VIEW_RESULTS)/6_final.sdc
	awk '/^set_driving_cell/ { skip = 1 } skip { if (!/\\$$/) skip = 0; next } { print }' \
	  constraints/dirchk_top.func.sdc > $(TOP_VIEW_SDC)/dirchk_top.func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_VIEW_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(TOP_VIEW_WORK)/logs/asap7/dirchk_top/base/generate_abstract.log \
	    $(TOP_VIEW_WORK)/logs/asap7/dirchk_top/base/generate_abstract_$$corner.log; \
	done

# ---------------------------------------------------------------- top
handoff-top: handoff-top-views
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF_TOP)/dirchk_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF_TOP)/dirchk_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF_TOP)/dirchk_top.spef
	cp $(TOP_VIEW_RESULTS)/dirchk_top.lef $(HANDOFF_TOP)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_VIEW_RESULTS)/dirchk_top_$$corner.lib $(HANDOFF_TOP)/ || exit 1; \
	done
	for mode in func shift; do \
	  cp constraints/dirchk_top.$$mode.sdc $(HANDOFF_TOP)/ || exit 1; \
	done
	@$(call handoff_list,$(HANDOFF_TOP_FILES))

# ---------------------------------------------------------------- both levels
handoff: handoff-port handoff-top
	@$(call handoff_list,$(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES))
	cd $(HANDOFF) && sha256sum dirchk_port/* dirchk_top/* > SHA256SUMS
	python3 scripts/view_insertion.py $(HANDOFF) > $(HANDOFF)/insertion.rst
	python3 scripts/view_arcs.py $(HANDOFF) > $(HANDOFF)/arcs.rst
	@$(MAKE) --no-print-directory handoff-arrival

# ---------------------------------------------------------------- mean arrival
# The mean clock arrival that each level's port budgets count from, read on
# the final database and SPEF, one session a level, mode and corner, with
# the kit's cells of that corner (and at the top the SRAMs' views and the
# partition's view of that corner). A report for the Integration Notes.
ARRIVAL_LINK_CLOCKS := $(foreach n,0 1 2 3 4 5 6 7,lnk_clk$(n))
ARRIVAL_ROWS := dirchk_top:core_clk dirchk_top:fab_clk $(addprefix dirchk_top:,$(ARRIVAL_LINK_CLOCKS)) \
                dirchk_top:scan_clk dirchk_port:lnk_clk dirchk_port:core_clk dirchk_port:scan_clk

handoff-arrival:
	@rm -f $(HANDOFF)/arrival.txt
	@for corner in ss tt ff; do \
	  view=$$(case $$corner in ss) echo slow;; tt) echo typ;; ff) echo fast;; esac); \
	  for mode in func shift; do \
	    clocks=$$(test $$mode = func && echo "core_clk fab_clk $(ARRIVAL_LINK_CLOCKS)" || echo scan_clk); \
	    CHECK_CORNER=$$corner CHECK_ODB=$(TOP_FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	      CHECK_SDC=constraints/dirchk_top.$$mode.sdc ARRIVAL_CLOCKS="$$clocks" \
	      CHECK_LIBS="$(strip $(CHECK_SRAM_LIBS)) $(PORT_VIEWS)/dirchk_port_$$view.lib" \
	      openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/mean_arrival.tcl \
	      > $(HANDOFF)/arrival_top_$${mode}_$${corner}.log 2>&1 || { tail -n 5 $(HANDOFF)/arrival_top_$${mode}_$${corner}.log; exit 1; }; \
	    grep '^ARRIVAL' $(HANDOFF)/arrival_top_$${mode}_$${corner}.log >> $(HANDOFF)/arrival.txt; \
	    clocks=$$(test $$mode = func && echo "lnk_clk core_clk" || echo scan_clk); \
	    CHECK_CORNER=$$corner CHECK_ODB=$(PORT_RESULTS)/6_final.odb CHECK_SPEF=$(PORT_RESULTS)/6_final.spef \
	      CHECK_SDC=constraints/dirchk_port.$$mode.sdc ARRIVAL_CLOCKS="$$clocks" \
	      openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/mean_arrival.tcl \
	      > $(HANDOFF)/arrival_port_$${mode}_$${corner}.log 2>&1 || { tail -n 5 $(HANDOFF)/arrival_port_$${mode}_$${corner}.log; exit 1; }; \
	    grep '^ARRIVAL' $(HANDOFF)/arrival_port_$${mode}_$${corner}.log >> $(HANDOFF)/arrival.txt; \
	  done; \
	done
	python3 scripts/arrival_table.py $(ARRIVAL_ROWS) < $(HANDOFF)/arrival.txt > $(HANDOFF)/arrival.rst
	@cat $(HANDOFF)/arrival.rst
