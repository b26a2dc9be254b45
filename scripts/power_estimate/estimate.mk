# ============================================================================
# estimate.mk              Power estimates from pre-route databases
# ============================================================================

ESTIMATE_THREADS    ?= 4
ESTIMATE_WORK       ?= build/power_estimate
ESTIMATE_PORT_ODB   ?= build/dirchk_port/results/asap7/dirchk_port/base/4_cts.odb
ESTIMATE_TOP_ODB    ?= build/dirchk_top/results/asap7/dirchk_top/base/4_cts.odb
ESTIMATE_PORT_VIEWS ?= build/dirchk_top/port_views

# ---------------------------------------------------------------- inputs
# A SPEF replaces the parasitics estimated from placement. The top counts
# each partition copy at ESTIMATE_PORT_MW, by default the figure of the
# partition's own estimate.
ESTIMATE_PORT_SPEF  ?=
ESTIMATE_TOP_SPEF   ?=
ESTIMATE_PORT_MW    ?= $(shell python3 -c "import json; print(json.load(open('$(ESTIMATE_WORK)/dirchk_port/estimate.json'))['figures']['power_mw'])" 2> /dev/null)

ESTIMATE             = FLOW_HOME=$(FLOW_HOME) bash scripts/power_estimate/estimate.sh -j $(ESTIMATE_THREADS)

.PHONY: power-estimate-port power-estimate-top

power-estimate-port:
	$(ESTIMATE) -l dirchk_port -o $(ESTIMATE_PORT_ODB) -w $(ESTIMATE_WORK)/dirchk_port \
	  $(if $(ESTIMATE_PORT_SPEF),-s $(ESTIMATE_PORT_SPEF))

power-estimate-top:
	@test -n "$(ESTIMATE_PORT_MW)" || { echo "power_estimate: set ESTIMATE_PORT_MW or run power-estimate-port first"; exit 1; }
	$(ESTIMATE) -l dirchk_top -o $(ESTIMATE_TOP_ODB) -w $(ESTIMATE_WORK)/dirchk_top \
	  -v $(ESTIMATE_PORT_VIEWS) -p $(ESTIMATE_PORT_MW) $(if $(ESTIMATE_TOP_SPEF),-s $(ESTIMATE_TOP_SPEF))
