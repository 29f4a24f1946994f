# ============================================================================
# backend.mk : RIM clock tree, routing and final layout targets
# ============================================================================

.PHONY: cts route final clock-lead-check clock-lead-selftest

# ============================================================================
# Content stamps
# ============================================================================

STAGE_cts          = $(STAGE_COMMON) flow/cts.tcl flow/cts_measure.tcl $(RIM_BUILD)/7_placed.odb
STAGE_global_route = $(STAGE_COMMON) flow/global_route.tcl flow/cts_measure.tcl $(RIM_BUILD)/8_cts.odb
STAGE_detail_route = $(STAGE_COMMON) flow/detail_route.tcl $(RIM_BUILD)/9_groute.odb
STAGE_finish       = $(STAGE_COMMON) flow/finish.tcl flow/cts_measure.tcl $(RIM_BUILD)/10_droute.odb
STAGE_gds          = flow/config.mk flow/finish_gds.py $(RIM_BUILD)/final.def

$(STAMPS)/cts.sha:          $(RIM_BUILD)/7_placed.odb
$(STAMPS)/global_route.sha: $(RIM_BUILD)/8_cts.odb
$(STAMPS)/detail_route.sha: $(RIM_BUILD)/9_groute.odb
$(STAMPS)/finish.sha:       $(RIM_BUILD)/10_droute.odb
$(STAMPS)/gds.sha:          $(RIM_BUILD)/final.def

# ============================================================================
# Clock tree
# ============================================================================

$(RIM_BUILD)/8_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/8_cts.log flow/cts.tcl

cts: $(RIM_BUILD)/8_cts.odb

# ============================================================================
# Routing
# ============================================================================

$(RIM_BUILD)/9_groute.odb: $(STAMPS)/global_route.sha
	$(OPENROAD) -log $(LOGS)/9_groute.log flow/global_route.tcl

$(RIM_BUILD)/10_droute.odb: $(STAMPS)/detail_route.sha
	$(OPENROAD) -log $(LOGS)/10_droute.log flow/detail_route.tcl

route: $(RIM_BUILD)/10_droute.odb

# ============================================================================
# Final layout
# ============================================================================

$(RIM_BUILD)/final.odb $(RIM_BUILD)/final.def $(RIM_BUILD)/final.v &: $(STAMPS)/finish.sha
	$(OPENROAD) -log $(LOGS)/final.log flow/finish.tcl

$(RIM_BUILD)/final.gds: $(STAMPS)/gds.sha
	set -o pipefail; klayout -zz -r flow/finish_gds.py -rd def_file=$(RIM_BUILD)/final.def -rd gds=$@ 2>&1 | tee $(LOGS)/final_gds.log

$(RIM_BUILD)/reports/final.png: $(RIM_BUILD)/final.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd boxes=$(RIM_BUILD)/reports/final_boxes.txt -rd image=$@

final: $(RIM_BUILD)/final.odb $(RIM_BUILD)/final.gds $(RIM_BUILD)/reports/final.png

# ============================================================================
# Checks
# ============================================================================

clock-lead-check: $(RIM_BUILD)/final.odb
	openroad -no_init -exit -python scripts/check_clock_lead.py $(RIM_BUILD)/final.odb

# An impossible lead must fail, and a clock without a tree must fail
clock-lead-selftest: $(RIM_BUILD)/final.odb
	! openroad -no_init -exit -python scripts/check_clock_lead.py --expect-lead 3.0 $(RIM_BUILD)/final.odb
	! openroad -no_init -exit -python scripts/check_clock_lead.py $(RIM_BUILD)/7_placed.odb
