# ============================================================================
# eco.mk : cell count and changed layers of the revision B ECO
# ============================================================================

REVB_BUILD ?= build/revb

ECO_START  ?= $(RIM_BUILD)/final.odb
ECO_FINAL  ?= $(REVB_BUILD)/final.odb
ECO_LIMIT  ?= 150
ECO_LIST   ?= $(REVB_BUILD)/reports/eco_cells.txt
ECO_CHECKS ?= $(RIM_BUILD)/checks/eco_count

ECO_COUNT = openroad -no_init -exit -python scripts/eco_cell_count.py

.PHONY: eco-count eco-count-selftest eco-layers eco-layers-selftest

# ============================================================================
# Count
# ============================================================================

eco-count:
	mkdir -p $(dir $(ECO_LIST))
	$(ECO_COUNT) --start $(ECO_START) --final $(ECO_FINAL) --limit $(ECO_LIMIT) --list $(ECO_LIST)

# ============================================================================
# Self-test
# ============================================================================

# Revision A's routed layout against its own final layout differs by the
# repair rounds (106 cells in run 010), so a limit of 10 must fail on the
# count and not on a missing file. A layout against itself must count nothing.
eco-count-selftest:
	mkdir -p $(ECO_CHECKS)
	! $(ECO_COUNT) --start $(RIM_BUILD)/10_droute.odb --final $(RIM_BUILD)/final.odb --limit 10 > $(ECO_CHECKS)/over_limit.log 2>&1
	grep -q '^FAIL  [0-9]* cells changed, over the limit of 10$$' $(ECO_CHECKS)/over_limit.log
	$(ECO_COUNT) --start $(RIM_BUILD)/final.odb --final $(RIM_BUILD)/final.odb --limit 0

# ============================================================================
# Changed routing layers
# ============================================================================

ECO_LAYERS ?= $(REVB_BUILD)/reports/eco_layers.txt

eco-layers:
	mkdir -p $(dir $(ECO_LAYERS))
	python3 scripts/eco_layers.py $(basename $(ECO_START)).def $(basename $(ECO_FINAL)).def --list $(ECO_LAYERS)

# A layout against itself changes nothing, and a DEF cut short in its NETS
# section must fail
eco-layers-selftest:
	mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_layers.py $(basename $(ECO_START)).def $(basename $(ECO_START)).def > $(ECO_CHECKS)/same.log
	grep -q '^nets with changed routing: 0 ' $(ECO_CHECKS)/same.log
	head -n $$(( $$(grep -n '^END NETS' $(basename $(ECO_START)).def | cut -d: -f1) - 2 )) $(basename $(ECO_START)).def > $(ECO_CHECKS)/short.def
	! python3 scripts/eco_layers.py $(basename $(ECO_START)).def $(ECO_CHECKS)/short.def

