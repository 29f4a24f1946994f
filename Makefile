# ============================================================================
# Makefile : RIM build, test and sign-off
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   = build/signoff

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk
include flow/revb.mk
include flow/eco.mk
include flow/views.mk
include flow/fill.mk
include flow/fill_stage.mk
include flow/fill_timing.mk
include flow/clock_slew.mk
include flow/fill_checks.mk
include flow/antenna_check.mk
include tests/unit/unit.mk

.PHONY: ci ci-function ci-flow test-model cases function function-revb functions power-sources power-sources-check signoff final-checks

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
	$(SIGNOFF) run signoff/rim.toml -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function --only $(FUNCTION_CHECKS)

# Revision B's bench and design on the patched copy
function-revb: revb-sources
	$(SIGNOFF) run signoff/rim_revb.toml -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function_revb --only $(FUNCTION_REVB_CHECKS)

# Both revisions' function checks side by side, to keep CI short
functions:
	$(MAKE) -j 2 --output-sync=target function function-revb

FUNCTION_JOBS        ?= 8
FUNCTION_CHECKS      ?= lock,design,bench,coverage,mutants
FUNCTION_REVB_CHECKS ?= lock,design,bench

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

# Revision A is built to its filled GDS. Its whole sign-off run then goes
# side by side with revision B's ECO and fill. Once revision B is filled, its
# whole sign-off run goes side by side with the project's checks of both
# layouts (timing with fill among them), their density runs, the XOR of
# the two GDS files and the antenna check of both GDS files, each in a
# folder of its own. Revision B's run also
# reads its patched sources, design.json and synthesised netlist, so
# revb-synth is built ahead of it. The views follow, and the target fails if
# either run or any check does. signoff refuses --record together with
# --release: a release compares its figures with runs/signoff.csv as
# recorded by an earlier run.
signoff: power-sources-check
	$(MAKE) final
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/*.status
	status=0; \
	( $(SIGNOFF) run signoff/rim.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rim \
	      > $(SIGNOFF_OUT)/rim.log 2>&1; echo $$? > $(SIGNOFF_OUT)/rim.status ) & \
	$(MAKE) revb-synth revb-final || status=1; \
	if [ $$status = 0 ]; then \
	    ( $(SIGNOFF) run signoff/rim_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rim_revb \
	          > $(SIGNOFF_OUT)/rim_revb.log 2>&1; echo $$? > $(SIGNOFF_OUT)/rim_revb.status ) & \
	    ( $(MAKE) -k antenna-checks > $(SIGNOFF_OUT)/antenna.log 2>&1; echo $$? > $(SIGNOFF_OUT)/antenna.status ) & \
	    $(MAKE) final-checks || status=1; \
	    $(MAKE) revb-final-checks || status=1; \
	    $(MAKE) fill-checks || status=1; \
	fi; \
	wait; \
	tail -n 3 $(SIGNOFF_OUT)/rim.log $(SIGNOFF_OUT)/rim_revb.log; \
	tail -n 2 $(SIGNOFF_OUT)/antenna.log; \
	for run in rim rim_revb antenna; do \
	    test "$$(cat $(SIGNOFF_OUT)/$$run.status 2>/dev/null)" = 0 || { echo "signoff: $$run did not pass"; status=1; }; \
	done; \
	$(MAKE) views || status=1; \
	exit $$status

final-checks: final
	$(MAKE) scan-sim DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) scan-sim-selftest DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) xcheck-sim XCHECK_DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) xcheck-sim-selftest XCHECK_DB=$(RIM_BUILD)/final.odb CHECKS_BUILD=$(RIM_BUILD)/checks/final
	$(MAKE) floorplan-final-check floorplan-final-selftest
	$(MAKE) clock-lead-check clock-lead-selftest
	$(MAKE) spare-check SPARE_DB=$(RIM_BUILD)/final.odb
	$(MAKE) fill-stage-selftest
	$(MAKE) -j 2 filled-timing filled-timing-selftest
	$(MAKE) -j 3 clock-slew clock-slew-selftest

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow through placement share no file, so they
# run side by side; the flow's checks after placement run four at a time, each
# in a work folder of its own. A failure in either half fails make ci.
CI_FLOW_CHECKS = scan-sim scan-sim-selftest xcheck-sim xcheck-sim-selftest spare-check spare-check-selftest

ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function: test-model unit unit-selftest functions

ci-flow:
	$(MAKE) -j 1 place-check power-sources-check check-floorplan-selftest antenna-check-selftest
	$(MAKE) -j 4 --output-sync=target $(CI_FLOW_CHECKS)
