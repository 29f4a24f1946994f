# ============================================================================
# backend.mk : RIM clock tree, routing and final layout targets
# ============================================================================

.PHONY: cts route eco final clock-lead-check clock-lead-selftest floorplan-final-check floorplan-final-selftest

# ============================================================================
# Content stamps
# ============================================================================

STAGE_cts          = $(STAGE_COMMON) flow/cts.tcl flow/cts_measure.tcl $(RIM_BUILD)/7_placed.odb
STAGE_global_route = $(STAGE_COMMON) flow/global_route.tcl flow/cts_measure.tcl $(RIM_BUILD)/8_cts.odb
STAGE_detail_route = $(STAGE_COMMON) flow/detail_route.tcl $(RIM_BUILD)/9_groute.odb
STAGE_eco          = $(STAGE_COMMON) flow/eco_extract.tcl flow/eco.tcl flow/eco_common.tcl flow/parasitics.tcl
STAGE_eco1         = $(STAGE_eco) $(RIM_BUILD)/10_droute.odb
STAGE_eco2         = $(STAGE_eco) $(RIM_BUILD)/11_eco.odb
STAGE_closure      = $(STAGE_COMMON) flow/eco_extract.tcl flow/eco_closure.tcl flow/eco_common.tcl flow/parasitics.tcl $(RIM_BUILD)/12_eco.odb
STAGE_finish       = $(STAGE_COMMON) flow/finish.tcl flow/cts_measure.tcl flow/parasitics.tcl $(RIM_BUILD)/13_closure.odb
STAGE_gds          = flow/config.mk flow/finish_gds.py $(RIM_BUILD)/final.def

$(STAMPS)/cts.sha:          $(RIM_BUILD)/7_placed.odb
$(STAMPS)/global_route.sha: $(RIM_BUILD)/8_cts.odb
$(STAMPS)/detail_route.sha: $(RIM_BUILD)/9_groute.odb
$(STAMPS)/eco1.sha:         $(RIM_BUILD)/10_droute.odb
$(STAMPS)/eco2.sha:         $(RIM_BUILD)/11_eco.odb
$(STAMPS)/closure.sha:      $(RIM_BUILD)/12_eco.odb
$(STAMPS)/finish.sha:       $(RIM_BUILD)/13_closure.odb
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
# Repair on the routed layout
# ============================================================================

# Two rounds: the second repairs what the first one's new wires left, on
# their extracted parasitics.
$(RIM_BUILD)/11_eco.odb: $(STAMPS)/eco1.sha
	ECO_INPUT=10_droute.odb ECO_OUTPUT=11_eco.odb $(OPENROAD) -log $(LOGS)/11_eco_extract.log flow/eco_extract.tcl
	ECO_INPUT=10_droute.odb ECO_OUTPUT=11_eco.odb $(OPENROAD) -log $(LOGS)/11_eco.log flow/eco.tcl

$(RIM_BUILD)/12_eco.odb: $(STAMPS)/eco2.sha
	ECO_INPUT=11_eco.odb ECO_OUTPUT=12_eco.odb $(OPENROAD) -log $(LOGS)/12_eco_extract.log flow/eco_extract.tcl
	ECO_INPUT=11_eco.odb ECO_OUTPUT=12_eco.odb $(OPENROAD) -log $(LOGS)/12_eco.log flow/eco.tcl

# Pins over their limits after routing, and setup to a margin that covers
# the reroute
$(RIM_BUILD)/13_closure.odb: $(STAMPS)/closure.sha
	ECO_INPUT=12_eco.odb ECO_OUTPUT=13_closure.odb $(OPENROAD) -log $(LOGS)/13_closure_extract.log flow/eco_extract.tcl
	ECO_INPUT=12_eco.odb ECO_OUTPUT=13_closure.odb $(OPENROAD) -log $(LOGS)/13_closure.log flow/eco_closure.tcl

eco: $(RIM_BUILD)/13_closure.odb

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

floorplan-final-check: $(RIM_BUILD)/final.odb
	openroad -no_init -exit -python scripts/check_floorplan.py --final $(RIM_BUILD)/final.odb

# Utilization off target must fail, and so must wires outside the layers given
floorplan-final-selftest: $(RIM_BUILD)/final.odb
	! openroad -no_init -exit -python scripts/check_floorplan.py --final --expect-utilization 60 $(RIM_BUILD)/final.odb
	! openroad -no_init -exit -python scripts/check_floorplan.py --final --wire-layers Metal1,Metal2 $(RIM_BUILD)/final.odb
