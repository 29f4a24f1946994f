# ============================================================================
# fill_checks.mk : density and front-end XOR checks of the final GDS
# ============================================================================

FILLCHECK_BUILD   ?= build/fillcheck
FILLCHECK_THREADS ?= 3
DENSITY_TIMEOUT   ?= 7200

# The filled GDS of each revision from the fill stage, and the DEF that
# gives the die
DENSITY_GDS      ?= $(FILL_REVA)/final_filled.gds
DENSITY_REVB_GDS ?= $(FILL_REVB)/final_filled.gds
DENSITY_DEF      ?= $(FILL_REVA)/final.def

# The unfilled GDS, under the metal minimums
DENSITY_UNFILLED ?= $(FILL_REVA)/final.gds

XOR_GDS_A ?= $(DENSITY_GDS)
XOR_GDS_B ?= $(DENSITY_REVB_GDS)

DENSITY_CHECK = python3 scripts/check_density.py --def $(DENSITY_DEF) --threads $(FILLCHECK_THREADS) --timeout $(DENSITY_TIMEOUT)
XOR_CHECK     = python3 scripts/check_gds_xor.py --threads $(FILLCHECK_THREADS)

.PHONY: fill-checks density-check density-check-revb density-check-selftest gds-xor gds-xor-selftest

# Both density runs, the XOR and their self-tests. make signoff runs them one
# at a time; with -j they run side by side, each in a folder of its own.
fill-checks: density-check-selftest density-check density-check-revb gds-xor-selftest gds-xor

# No GDS file is a prerequisite, so that a check never starts the flow. The
# scripts fail on a missing file. Each check takes FILLCHECK_THREADS, so the
# targets are run one at a time.

# ============================================================================
# Density
# ============================================================================

density-check:
	mkdir -p $(FILLCHECK_BUILD)/density_rim
	set -o pipefail; $(DENSITY_CHECK) --gds $(DENSITY_GDS) --work $(FILLCHECK_BUILD)/density_rim \
	    | tee $(FILLCHECK_BUILD)/density_rim/report.txt

density-check-revb:
	mkdir -p $(FILLCHECK_BUILD)/density_revb
	set -o pipefail; $(DENSITY_CHECK) --gds $(DENSITY_REVB_GDS) --work $(FILLCHECK_BUILD)/density_revb \
	    | tee $(FILLCHECK_BUILD)/density_revb/report.txt

# The unfilled GDS must fail on the metal minimums, local and global
density-check-selftest:
	mkdir -p $(FILLCHECK_BUILD)/density_unfilled
	! $(DENSITY_CHECK) --gds $(DENSITY_UNFILLED) --work $(FILLCHECK_BUILD)/density_unfilled \
	    > $(FILLCHECK_BUILD)/density_unfilled/report.txt 2>&1
	grep -q '^FAIL  M2Fil.h: ' $(FILLCHECK_BUILD)/density_unfilled/report.txt
	grep -q '^FAIL  M1.j: ' $(FILLCHECK_BUILD)/density_unfilled/report.txt
	grep -q '^DENSITY FAIL' $(FILLCHECK_BUILD)/density_unfilled/report.txt
	@echo "density-check-selftest: the check failed on the unfilled GDS, as it must"

# ============================================================================
# Front-end XOR
# ============================================================================

gds-xor:
	mkdir -p $(FILLCHECK_BUILD)
	set -o pipefail; $(XOR_CHECK) $(XOR_GDS_A) $(XOR_GDS_B) | tee $(FILLCHECK_BUILD)/gds_xor.txt

# One Activ fill shape moved by 5 nm in a copy must fail the check on that
# layer alone. A GDS without fill gets one added to both copies first.
gds-xor-selftest:
	mkdir -p $(FILLCHECK_BUILD)/xor_selftest
	python3 scripts/check_gds_xor.py --fill-copies $(XOR_GDS_A) \
	    $(FILLCHECK_BUILD)/xor_selftest/same.gds $(FILLCHECK_BUILD)/xor_selftest/moved.gds
	! $(XOR_CHECK) $(FILLCHECK_BUILD)/xor_selftest/same.gds $(FILLCHECK_BUILD)/xor_selftest/moved.gds \
	    > $(FILLCHECK_BUILD)/xor_selftest/report.txt 2>&1
	grep -Eq '^  1/22 +Activ.filler .* FAIL$$' $(FILLCHECK_BUILD)/xor_selftest/report.txt
	test $$(grep -c ' FAIL$$' $(FILLCHECK_BUILD)/xor_selftest/report.txt) -eq 1
	@echo "gds-xor-selftest: the check failed on the moved Activ fill shape alone, as it must"
	rm -f $(FILLCHECK_BUILD)/xor_selftest/same.gds $(FILLCHECK_BUILD)/xor_selftest/moved.gds
