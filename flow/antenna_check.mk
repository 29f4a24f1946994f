# ============================================================================
# antenna_check.mk : antenna ratios of the final GDS, protection counted from
# the metal that joins it (scripts/check_antenna.py)
# ============================================================================

ANTENNA_BUILD   ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200

ANTENNA_GDS      ?= $(FILL_REVA)/final_filled.gds
ANTENNA_REVB_GDS ?= $(FILL_REVB)/final_filled.gds

ANTENNA_CHECK = python3 scripts/check_antenna.py --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

.PHONY: antenna-checks antenna-check antenna-check-revb antenna-check-selftest

# No GDS file is a prerequisite, so that a check never starts the flow; the
# script fails on a missing file. Each run takes ANTENNA_THREADS and about
# half an hour on the filled GDS.
# make signoff runs them with -k, so that a failure on one GDS does not
# leave the other unchecked.
antenna-checks: antenna-check-selftest antenna-check antenna-check-revb

antenna-check:
	mkdir -p $(ANTENNA_BUILD)/rim
	set -o pipefail; $(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --work $(ANTENNA_BUILD)/rim \
	    | tee $(ANTENNA_BUILD)/rim/report.txt

antenna-check-revb:
	mkdir -p $(ANTENNA_BUILD)/revb
	set -o pipefail; $(ANTENNA_CHECK) --gds $(ANTENNA_REVB_GDS) --work $(ANTENNA_BUILD)/revb \
	    | tee $(ANTENNA_BUILD)/revb/report.txt

# A gate joined to 80 um2 of Metal4 with no diffusion must fail Ant.b on
# Metal4, and the same gate with a diode that Metal1 joins must pass
antenna-check-selftest:
	mkdir -p $(ANTENNA_BUILD)/selftest
	set -o pipefail; python3 scripts/check_antenna.py --selftest --work $(ANTENNA_BUILD)/selftest \
	    | tee $(ANTENNA_BUILD)/selftest/report.txt
