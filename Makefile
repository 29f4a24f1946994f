# ============================================================================
# Makefile : RIM build, test and sign-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   = build/signoff

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk
include flow/revb.mk
include flow/eco.mk
include flow/views.mk

.PHONY: ci test-model cases function power-sources power-sources-check signoff final-checks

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
# Supply feed points
# ============================================================================

# The power grid stage writes the feed points of the straps for the outline
# it was given; the sign-off configuration reads the committed copy, which
# must match the last grid built.
power-sources: $(RIM_BUILD)/4_pdn.odb
	cp $(RIM_BUILD)/power_sources.toml signoff/rim_power.toml

power-sources-check: $(RIM_BUILD)/4_pdn.odb
	cmp $(RIM_BUILD)/power_sources.toml signoff/rim_power.toml || { echo "signoff/rim_power.toml is stale: run make power-sources"; exit 1; }

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run, then the project's own checks on the final layout.
# The run's verdict is SIGNOFF OPEN while rows stand in signoff/pending.
#
# The project's checks run whatever the verdict, and the target fails if the
# run or any check does.
signoff: final power-sources-check
	status=0; $(SIGNOFF) run signoff/rim.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rim || status=$$?; \
	$(MAKE) final-checks && exit $$status

final-checks: final
	$(MAKE) scan-sim DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) scan-sim-selftest DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) xcheck-sim XCHECK_DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) xcheck-sim-selftest XCHECK_DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) floorplan-final-check floorplan-final-selftest
	$(MAKE) clock-lead-check clock-lead-selftest

# ============================================================================
# Continuous integration
# ============================================================================

ci: test-model function place-check power-sources-check check-floorplan-selftest scan-sim scan-sim-selftest xcheck-sim xcheck-sim-selftest
