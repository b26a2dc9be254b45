# ============================================================================
# Makefile                 Build, test and sign-off targets
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3
SIGNOFF     ?= signoff

.PHONY: all ci test model signoff clean

all: ci

# ---------------------------------------------------------------- flow stages
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk

# ---------------------------------------------------------------- own checks
include scripts/checks.mk

# ---------------------------------------------------------------- power estimates
include scripts/power_estimate/estimate.mk

# ---------------------------------------------------------------- model check
include model/murphi/model.mk

# ---------------------------------------------------------------- tests
test:
	$(PYTHON) -m pytest -q model

ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------- sign-off
# Both levels to GDS, the partition's views, the whole sign-off run of each
# level, then the project's own checks. The partition's sign-off run needs
# nothing from the top, so it runs beside the top's flow, its output in
# build/signoff_dirchk_port.log. The top's run starts once the partition's
# has ended, since its check levels reads the partition's report: in run
# release-2 the top's stages were already built, both runs started at once,
# and levels found no report. The project's checks on the final databases
# (checks-layout) run beside the top's sign-off run, their output in
# build/checks.log, since none of them reads it; check-top-hold reads the
# run's timing tables and comes after it. Every step runs even after a miss,
# and any miss fails the target.
# The runs write their figures to runs/signoff.csv (--record). The release
# run gives a level with no open row --release in place of --record, since
# the command compares a release with the record and refuses to write it in
# the same run.
SIGNOFF_JOBS      ?= 8
PORT_SIGNOFF_JOBS ?= 4
PORT_SIGNOFF_ARGS ?= --record
TOP_SIGNOFF_ARGS  ?= --record

signoff:
	@status=0; \
	$(MAKE) --no-print-directory port-gds || exit 1; \
	$(MAKE) --no-print-directory top-port-views || exit 1; \
	$(SIGNOFF) run signoff/dirchk_port.toml -j $(PORT_SIGNOFF_JOBS) $(PORT_SIGNOFF_ARGS) > $(BUILD)/signoff_dirchk_port.log 2>&1 & \
	port=$$!; \
	built=0; \
	$(MAKE) --no-print-directory top-gds || { built=1; status=1; }; \
	wait $$port || status=1; \
	tail -n 5 $(BUILD)/signoff_dirchk_port.log; \
	$(MAKE) --no-print-directory -k checks-layout > $(BUILD)/checks.log 2>&1 & \
	checks=$$!; \
	if [ $$built = 0 ]; then $(SIGNOFF) run signoff/dirchk_top.toml -j $(SIGNOFF_JOBS) $(TOP_SIGNOFF_ARGS) || status=1; fi; \
	wait $$checks || status=1; \
	cat $(BUILD)/checks.log; \
	$(MAKE) --no-print-directory check-top-hold || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
