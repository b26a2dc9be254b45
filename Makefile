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

# ---------------------------------------------------------------- own checks
include scripts/checks.mk

# ---------------------------------------------------------------- model check
include model/murphi/model.mk

# ---------------------------------------------------------------- tests
test:
	$(PYTHON) -m pytest -q model

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
