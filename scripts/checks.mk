# ============================================================================
# checks.mk                Project checks beside the sign-off command
# ============================================================================

FLOW_HOME         ?= /opt/orfs/flow
CHECK_WORK        ?= build/checks
CHECK_THREADS     ?= 2
CHECK_PORT_DIR    ?= build/dirchk_port/results/asap7/dirchk_port/base
CHECK_TOP_DIR     ?= build/dirchk_top/results/asap7/dirchk_top/swap
CHECK_TOP_FLOW    ?= build/dirchk_top/results/asap7/dirchk_top/base

# ---------------------------------------------------------------- inputs
# Final views of both levels by default. A SPEF path may hold the word
# CORNER, which each run replaces by SS, TT or FF. Set a SPEF to nothing to
# estimate parasitics from placement.
CHECK_PORT_ODB    ?= $(CHECK_PORT_DIR)/6_final.odb
CHECK_TOP_ODB     ?= $(CHECK_TOP_DIR)/6_final.odb
CHECK_PORT_NET    ?= $(CHECK_PORT_DIR)/6_final.v
CHECK_TOP_NET     ?= $(CHECK_TOP_DIR)/6_final.v
CHECK_PORT_SPEF   ?= $(CHECK_PORT_DIR)/6_final.spef
CHECK_TOP_SPEF    ?= $(CHECK_TOP_DIR)/6_final.spef
CHECK_PORT_CHAINS ?= $(CHECK_PORT_DIR)/scan_chains.json
CHECK_TOP_CHAINS  ?= $(CHECK_TOP_FLOW)/scan_chains.json
CHECK_PORT_VIEWS  ?= build/dirchk_top/port_views
CHECK_SRAM_LIBS   ?= $(foreach sram,fakeram_256x128 fakeram7_128x64 fakeram_256x64, \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

CHECK_OPENROAD     = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA          = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: checks checks-layout check-xprop check-outline check-outline-port check-outline-top check-hold-share \
        check-vt-share check-clocks check-clocks-port check-clocks-top check-flat-timing \
        check-scan-shift check-scan-shift-port check-scan-shift-top check-latency \
        check-ahb-hold check-top-hold

# checks-layout holds every check that does not read the top's sign-off run;
# check-top-hold reads it.
checks: checks-layout check-top-hold

checks-layout: check-xprop check-outline check-hold-share check-vt-share check-clocks \
        check-flat-timing check-scan-shift check-latency check-ahb-hold

# ---------------------------------------------------------------- four-state reset
check-xprop:
	XCHECK_WORK=$(CHECK_WORK)/xcheck bash scripts/xcheck/xcheck.sh

# ---------------------------------------------------------------- outline
# Any database from the floorplan on. The layer limits come from each level's
# limits file.
check-outline:
	@failed=0; \
	for odb in $(CHECK_PORT_ODB) $(CHECK_TOP_ODB); do \
	  echo "== $$odb"; \
	  CHECK_ODB=$$odb $(CHECK_OPENROAD) scripts/outline.tcl || failed=1; \
	done; \
	exit $$failed

check-outline-port:
	CHECK_ODB=$(CHECK_PORT_ODB) $(CHECK_OPENROAD) scripts/outline.tcl

check-outline-top:
	CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/outline.tcl

# ---------------------------------------------------------------- cell shares
check-hold-share:
	@failed=0; \
	for odb in $(CHECK_PORT_ODB) $(CHECK_TOP_ODB); do \
	  echo "== $$odb"; \
	  CHECK_ODB=$$odb $(CHECK_OPENROAD) scripts/hold_share.tcl || failed=1; \
	done; \
	exit $$failed

check-vt-share:
	@failed=0; \
	for odb in $(CHECK_PORT_ODB) $(CHECK_TOP_ODB); do \
	  echo "== $$odb"; \
	  CHECK_ODB=$$odb $(CHECK_OPENROAD) scripts/vt_share.tcl || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- clock trees
# One session a corner. The top reads the SRAMs' typical view and the
# partition's view of the same corner.
check-clocks:
	@failed=0; \
	$(MAKE) --no-print-directory check-clocks-port || failed=1; \
	$(MAKE) --no-print-directory check-clocks-top || failed=1; \
	exit $$failed

check-clocks-port:
	@failed=0; \
	for name in ss ff; do \
	  tag=$$(echo $$name | tr a-z A-Z); \
	  echo "== $(CHECK_PORT_ODB) $$name"; \
	  CHECK_CORNER=$$name CHECK_ODB=$(CHECK_PORT_ODB) CHECK_SDC=constraints/dirchk_port.func.sdc \
	    CHECK_SPEF="$(subst CORNER,$$tag,$(CHECK_PORT_SPEF))" \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl || failed=1; \
	done; \
	exit $$failed

check-clocks-top:
	@failed=0; \
	for name in ss ff; do \
	  tag=$$(echo $$name | tr a-z A-Z); \
	  view=$$(test $$name = ss && echo slow || echo fast); \
	  echo "== $(CHECK_TOP_ODB) $$name"; \
	  CHECK_CORNER=$$name CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SDC=constraints/dirchk_top.func.sdc \
	    CHECK_SPEF="$(subst CORNER,$$tag,$(CHECK_TOP_SPEF))" \
	    CHECK_LIBS="$(strip $(CHECK_SRAM_LIBS)) $(CHECK_PORT_VIEWS)/dirchk_port_$$view.lib" \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- flat timing
check-flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  for name in ss tt ff; do \
	    tag=$$(echo $$name | tr a-z A-Z); \
	    echo "== $$mode $$name"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$name FLAT_SDC=constraints/dirchk_top.$$mode.sdc FLAT_WORK=$(CHECK_WORK)/flat \
	      FLAT_TOP_NETLIST=$(CHECK_TOP_NET) FLAT_PORT_NETLIST=$(CHECK_PORT_NET) \
	      FLAT_TOP_SPEF="$(subst CORNER,$$tag,$(CHECK_TOP_SPEF))" \
	      FLAT_PORT_SPEF="$(subst CORNER,$$tag,$(CHECK_PORT_SPEF))" \
	      $(CHECK_STA) scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- scan shift
# The top's run flushes its own chains and, through its pins, the chains
# of all eight partitions, whose scan ports sit at bit 9N of the top's.
check-scan-shift:
	@failed=0; \
	$(MAKE) --no-print-directory check-scan-shift-port || failed=1; \
	$(MAKE) --no-print-directory check-scan-shift-top || failed=1; \
	exit $$failed

check-scan-shift-port:
	bash scripts/scan_shift/scan_shift.sh -t dirchk_port -w $(CHECK_WORK)/scan_port \
	  -n $(CHECK_PORT_NET) -c $(CHECK_PORT_CHAINS)

check-scan-shift-top:
	bash scripts/scan_shift/scan_shift.sh -t dirchk_top -w $(CHECK_WORK)/scan_top \
	  -n $(CHECK_TOP_NET) -n $(CHECK_PORT_NET) -c $(CHECK_TOP_CHAINS) $(foreach model,$(wildcard rtl/macros/*.sv),-m $(model)) \
	  $(foreach offset,0 9 18 27 36 45 54 63,-c $(CHECK_PORT_CHAINS)@$(offset))

# ---------------------------------------------------------------- latency
# Partition pin to FIFO write and merge choice to the verdict pins, from a
# simulation of the RTL with monitors bound inside the partitions.
check-latency:
	LATENCY_WORK=$(CHECK_WORK)/latency LATENCY_THREADS=$(CHECK_THREADS) bash scripts/latency/latency.sh

# ---------------------------------------------------------------- counter-read multicycle
check-ahb-hold:
	@FORMAL_WORK=$(CURDIR)/$(CHECK_WORK)/formal bash scripts/formal/ahb_hold.sh

# ---------------------------------------------------------------- top hold without the link inputs
# Reads the endpoint slacks of the top's last whole sign-off run.
TOP_SIGNOFF_RUN ?= build/signoff/dirchk_top

check-top-hold:
	@bash scripts/top_hold_report.sh $(TOP_SIGNOFF_RUN)
