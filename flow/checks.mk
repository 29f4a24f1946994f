# ============================================================================
# checks.mk : scan shift, four-state reset and spare cell checks
# ============================================================================

CHECKS_BUILD   ?= $(or $(RIM_BUILD),build/rim)/checks
DB             ?= $(or $(RIM_BUILD),build/rim)/7_placed.odb
XCHECK_NETLIST ?= $(or $(RIM_BUILD),build/rim)/synth.v
XCHECK_DB      ?=

XCHECK_INPUT = $(if $(XCHECK_DB),--db $(XCHECK_DB),--netlist $(XCHECK_NETLIST))

.PHONY: scan-sim scan-sim-selftest xcheck-sim xcheck-sim-selftest spare-check spare-check-selftest spare-picture

# ============================================================================
# Scan shift
# ============================================================================

scan-sim: $(DB)
	python3 scripts/scan_shift_sim.py --db $(DB) --work $(CHECKS_BUILD)/scan_sim

# Each fault must fail its own chain in simulation and leave the others passing
scan-sim-selftest: $(DB)
	python3 scripts/scan_shift_sim.py --db $(DB) --break scan-in --work $(CHECKS_BUILD)/scan_sim_scan_in
	python3 scripts/scan_shift_sim.py --db $(DB) --break scan-enable --work $(CHECKS_BUILD)/scan_sim_scan_enable
	python3 scripts/scan_shift_sim.py --db $(DB) --break scan-tie --work $(CHECKS_BUILD)/scan_sim_scan_tie

# ============================================================================
# Four-state reset
# ============================================================================

xcheck-sim: $(or $(XCHECK_DB),$(XCHECK_NETLIST))
	python3 scripts/xcheck_sim.py $(XCHECK_INPUT) --work $(CHECKS_BUILD)/xcheck_sim

xcheck-sim-selftest: $(or $(XCHECK_DB),$(XCHECK_NETLIST))
	python3 scripts/xcheck_sim.py $(XCHECK_INPUT) --break --work $(CHECKS_BUILD)/xcheck_sim_no_reset

# ============================================================================
# Spare cells
# ============================================================================

SPARE_DB           ?= $(DB)
SPARE_USED         ?= 0
SPARE_GENERAL_USED ?= 0
SPARE_LIST         ?= $(dir $(SPARE_DB))reports/spares.txt

spare-check: $(SPARE_DB)
	openroad -no_init -exit -python scripts/check_spares.py $(SPARE_DB) --used $(SPARE_USED) --general-used $(SPARE_GENERAL_USED) --list $(SPARE_LIST)

# A base without spares must fail, and so must a reach that no gate meets
spare-check-selftest: $(RIM_BUILD)/5_global_place.odb $(SPARE_DB)
	! openroad -no_init -exit -python scripts/check_spares.py $(RIM_BUILD)/5_global_place.odb
	! openroad -no_init -exit -python scripts/check_spares.py --reach 1 $(SPARE_DB)

# Final layout with every spare marked
$(RIM_BUILD)/reports/spares.png: $(RIM_BUILD)/final.odb $(RIM_BUILD)/reports/final.png scripts/check_spares.py flow/layout_image.py
	openroad -no_init -exit -python scripts/check_spares.py $(RIM_BUILD)/final.odb --boxes $(RIM_BUILD)/reports/spare_boxes.txt
	cat $(RIM_BUILD)/reports/final_boxes.txt $(RIM_BUILD)/reports/spare_boxes.txt > $(RIM_BUILD)/reports/spare_picture.txt
	klayout -zz -r flow/layout_image.py -rd boxes=$(RIM_BUILD)/reports/spare_picture.txt -rd image=$@

spare-picture: $(RIM_BUILD)/reports/spares.png

