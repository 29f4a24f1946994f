# ============================================================================
# backend.mk : RIM clock tree, routing and final layout targets
# ============================================================================

.PHONY: cts route eco final clock-lead-check clock-lead-selftest floorplan-final-check floorplan-final-selftest

# ============================================================================
# Content stamps
# ============================================================================

STAGE_cts          = $(STAGE_COMMON) flow/cts.tcl flow/cts_measure.tcl $(RIM_BUILD)/7_placed.odb
STAGE_global_route = $(STAGE_COMMON) flow/global_route.tcl flow/cts_measure.tcl flow/macro_diodes.tcl $(RIM_BUILD)/8_cts.odb
STAGE_detail_route = $(STAGE_COMMON) flow/detail_route.tcl $(RIM_BUILD)/9_groute.odb
STAGE_eco          = $(STAGE_COMMON) flow/eco_extract.tcl flow/eco.tcl flow/eco_common.tcl flow/parasitics.tcl flow/cts_measure.tcl flow/macro_diodes.tcl
STAGE_eco1         = $(STAGE_eco) $(RIM_BUILD)/10_droute.odb
STAGE_eco2         = $(STAGE_eco) $(RIM_BUILD)/11_eco.odb
STAGE_closure      = $(STAGE_COMMON) flow/eco_extract.tcl flow/eco_closure.tcl flow/eco_common.tcl flow/cts_measure.tcl flow/macro_diodes.tcl \
                     flow/parasitics.tcl \
                     $(CLOSURE_FILL_SCRIPTS) $(RIM_BUILD)/12_eco.odb
STAGE_antenna      = $(STAGE_COMMON) flow/eco_extract.tcl flow/antenna_eco.tcl flow/antenna_pins.py flow/eco_common.tcl \
                     flow/parasitics.tcl flow/macro_diodes.tcl $(RIM_BUILD)/13_closure.odb
STAGE_finish       = $(STAGE_COMMON) flow/finish.tcl flow/cts_measure.tcl flow/parasitics.tcl flow/wire_order.py \
                     $(RIM_BUILD)/14_antenna.odb
STAGE_gds          = flow/config.mk flow/finish_gds.py $(RIM_BUILD)/final.def

$(STAMPS)/cts.sha:          $(RIM_BUILD)/7_placed.odb
$(STAMPS)/global_route.sha: $(RIM_BUILD)/8_cts.odb
$(STAMPS)/detail_route.sha: $(RIM_BUILD)/9_groute.odb
$(STAMPS)/eco1.sha:         $(RIM_BUILD)/10_droute.odb
$(STAMPS)/eco2.sha:         $(RIM_BUILD)/11_eco.odb
$(STAMPS)/closure.sha:      $(RIM_BUILD)/12_eco.odb
$(STAMPS)/antenna.sha:      $(RIM_BUILD)/13_closure.odb
$(STAMPS)/finish.sha:       $(RIM_BUILD)/14_antenna.odb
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
# the reroute. The repair reads the bounded analysis: the layout is streamed
# and filled as the final one will be, and its fill is extracted as grounded
# wires for the late paths.
CLOSURE_FILL         = $(RIM_BUILD)/closure_fill
CLOSURE_FILL_THREADS ?= $(NUM_CORES)
CLOSURE_FILL_SCRIPTS = flow/closure_copy.tcl flow/finish_gds.py flow/fill_classes.tcl flow/fill_generate.py flow/fill_timing.tcl

$(RIM_BUILD)/13_closure.odb: $(STAMPS)/closure.sha
	ECO_INPUT=12_eco.odb ECO_OUTPUT=13_closure.odb $(OPENROAD) -log $(LOGS)/13_closure_extract.log flow/eco_extract.tcl
	rm -rf $(CLOSURE_FILL)
	mkdir -p $(CLOSURE_FILL)
	cp $(RIM_BUILD)/12_eco.odb $(CLOSURE_FILL)/final.odb
	cp $(RIM_BUILD)/13_closure_slow.spef $(CLOSURE_FILL)/final_slow.spef
	CLOSURE_COPY=$(CLOSURE_FILL)/final.odb $(OPENROAD) -log $(LOGS)/13_closure_copy.log flow/closure_copy.tcl
	set -o pipefail; klayout -zz -r flow/finish_gds.py -rd def_file=$(CLOSURE_FILL)/final.def -rd gds=$(CLOSURE_FILL)/final.gds \
	    2>&1 | tee $(LOGS)/13_closure_gds.log
	NUM_CORES=$(CLOSURE_FILL_THREADS) FILL_DB=$(CLOSURE_FILL)/final.odb FILL_CLASSES=$(CLOSURE_FILL)/fill_classes.txt \
	    FILL_SLACK_THRESHOLD=$(FILL_SLACK_THRESHOLD) $(OPENROAD) -log $(LOGS)/13_closure_classes.log flow/fill_classes.tcl
	set -o pipefail; python3 flow/fill_generate.py --threads $(CLOSURE_FILL_THREADS) --gds $(CLOSURE_FILL)/final.gds \
	    --def $(CLOSURE_FILL)/final.def --classes $(CLOSURE_FILL)/fill_classes.txt --out $(CLOSURE_FILL) --layers metal \
	    2>&1 | tee $(LOGS)/13_closure_fill.log
	NUM_CORES=$(CLOSURE_FILL_THREADS) FILL_TIMING_DB=$(CLOSURE_FILL)/final.odb FILL_TIMING_STEP=extract \
	    FILL_TIMING_WORK=$(CLOSURE_FILL)/filled FILL_TIMING_SHAPES=$(CLOSURE_FILL)/fill_shapes.txt FILL_TIMING_FORM=wires \
	    $(OPENROAD) -log $(LOGS)/13_closure_fill_extract.log flow/fill_timing.tcl
	ECO_INPUT=12_eco.odb ECO_OUTPUT=13_closure.odb ECO_FILLED=$(CLOSURE_FILL)/filled \
	    $(OPENROAD) -log $(LOGS)/13_closure.log flow/eco_closure.tcl

# SRAM inputs whose routed nets reach the antenna limit's 150 get a buffer
# of their own (antenna_eco.tcl), and no SRAM pin may then reach 200.
ANTENNA_PINS = set -o pipefail; openroad -python -no_init -exit flow/antenna_pins.py

$(RIM_BUILD)/14_antenna.odb: $(STAMPS)/antenna.sha
	mkdir -p $(RIM_BUILD)/reports
	$(ANTENNA_PINS) $(RIM_BUILD)/13_closure.odb $(RIM_BUILD)/reports/14_antenna_pins.txt 150 \
	    2>&1 | tee $(LOGS)/14_antenna_pins.log
	if [ -s $(RIM_BUILD)/reports/14_antenna_pins.txt ]; then \
	    ECO_INPUT=13_closure.odb ECO_OUTPUT=14_antenna.odb $(OPENROAD) -log $(LOGS)/14_antenna_extract.log flow/eco_extract.tcl && \
	    ECO_INPUT=13_closure.odb ECO_OUTPUT=14_antenna.odb ANTENNA_PINS=$(RIM_BUILD)/reports/14_antenna_pins.txt \
	        $(OPENROAD) -log $(LOGS)/14_antenna.log flow/antenna_eco.tcl; \
	else \
	    cp $(RIM_BUILD)/13_closure.odb $(RIM_BUILD)/14_antenna.odb.new && mv $(RIM_BUILD)/14_antenna.odb.new $@; \
	fi
	$(ANTENNA_PINS) $@ $(RIM_BUILD)/reports/14_antenna_pins_after.txt 150 200 2>&1 | tee -a $(LOGS)/14_antenna_pins.log

eco: $(RIM_BUILD)/14_antenna.odb

# ============================================================================
# Final layout
# ============================================================================

# Wires that extraction would read in pieces are encoded again, and the
# layout must then have none.
WIRE_ORDER = openroad -python -no_init flow/wire_order.py

define wire_order
	set -o pipefail; $(WIRE_ORDER) find $(1)/final.odb $(1)/reports/wire_order.txt 2>&1 | tee $(2)
	set -o pipefail; $(WIRE_ORDER) mend $(1)/final.odb $(1)/reports/wire_order.txt 2>&1 | tee -a $(2)
	set -o pipefail; $(WIRE_ORDER) find $(1)/final.odb $(1)/reports/wire_order_after.txt 2>&1 | tee -a $(2)
	test ! -s $(1)/reports/wire_order_after.txt || { echo "wire order: nets still in pieces"; exit 1; }
endef

$(RIM_BUILD)/final.odb $(RIM_BUILD)/final.def $(RIM_BUILD)/final.v &: $(STAMPS)/finish.sha
	$(OPENROAD) -log $(LOGS)/final.log flow/finish.tcl
	$(call wire_order,$(RIM_BUILD),$(LOGS)/final_wire_order.log)

$(RIM_BUILD)/final.gds: $(STAMPS)/gds.sha
	set -o pipefail; klayout -zz -r flow/finish_gds.py -rd def_file=$(RIM_BUILD)/final.def -rd gds=$@ 2>&1 | tee $(LOGS)/final_gds.log

$(RIM_BUILD)/reports/final.png: $(RIM_BUILD)/final.odb $(RIM_BUILD)/fill_metal.gds flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd boxes=$(RIM_BUILD)/reports/final_boxes.txt -rd image=$@ \
	    -rd fill=$(RIM_BUILD)/fill_metal.gds

final: $(RIM_BUILD)/final.odb $(RIM_BUILD)/final.gds $(RIM_BUILD)/final_filled.gds $(RIM_BUILD)/reports/final.png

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
