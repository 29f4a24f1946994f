# ============================================================================
# Makefile : RIM build, test and sign-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT   = build/signoff

include flow/flow.mk
include flow/checks.mk

.PHONY: ci test-model cases function signoff-function

# ============================================================================
# Model and generated cases
# ============================================================================

test-model:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/gen_cases.py

# ============================================================================
# Function: lock, design, bench and mutants
# ============================================================================

function:
	$(SIGNOFF) run signoff/rim.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function --only $(FUNCTION_CHECKS)

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# ============================================================================
# Continuous integration
# ============================================================================

ci: test-model function place-check check-floorplan-selftest scan-sim scan-sim-selftest xcheck-sim xcheck-sim-selftest
