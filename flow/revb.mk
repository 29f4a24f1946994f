# ============================================================================
# revb.mk : revision B sources, synthesis and ECO
# ============================================================================

REVB_BUILD   ?= build/revb
REVB_PATCHED  = $(patsubst eco/%.patch,$(REVB_BUILD)/rtl/%.sv,$(wildcard eco/*.patch))

.PHONY: revb-sources revb-synth

# ============================================================================
# Sources
# ============================================================================

# Revision A's RTL stays as it is; each patch in eco/ applies to a copy
$(REVB_BUILD)/rtl/%.sv: rtl/%.sv eco/%.patch
	mkdir -p $(dir $@)
	cp rtl/$*.sv $@.new
	patch --quiet --no-backup-if-mismatch $@.new eco/$*.patch
	mv $@.new $@

$(REVB_BUILD)/design.json: design.json scripts/revb_design.py $(REVB_PATCHED)
	python3 scripts/revb_design.py design.json $(REVB_PATCHED) > $@.new
	mv $@.new $@

revb-sources: $(REVB_BUILD)/design.json

# ============================================================================
# Synthesis
# ============================================================================

# Equivalence of the ECO's netlist is proved against this netlist
revb-synth: revb-sources
	$(MAKE) synth RIM_BUILD=$(REVB_BUILD) RIM_DESIGN_JSON=$(RIM_ROOT)/$(REVB_BUILD)/design.json

# ============================================================================
# ECO on revision A's final layout
# ============================================================================

REVB_STAMPS = $(REVB_BUILD)/stamps
REVB_LOGS   = $(REVB_BUILD)/logs

# Revision B's synthesis runs as 'make synth' with RIM_BUILD in build/revb,
# where this file's stamp rule also matches its stamp, so the rule is given
# the synthesis inputs. Without them the stamp hashed nothing and a stale
# netlist was never made again.
REVB_STAGE_synth  = $(STAGE_synth)
REVB_STAGE_eco    = $(STAGE_COMMON) flow/eco_revb.tcl flow/eco_common.tcl flow/parasitics.tcl flow/antenna_pins.py $(REVB_BUILD)/start.odb $(REVB_BUILD)/start_slow.spef $(REVB_BUILD)/start_fast.spef
REVB_STAGE_finish = $(STAGE_COMMON) flow/finish.tcl flow/cts_measure.tcl flow/parasitics.tcl flow/wire_order.py $(REVB_BUILD)/eco.odb
REVB_STAGE_gds    = flow/config.mk flow/finish_gds.py $(REVB_BUILD)/final.def

.PHONY: revb-eco revb-final revb-final-checks

$(REVB_STAMPS)/%.sha: FORCE
	@mkdir -p $(REVB_STAMPS) $(REVB_LOGS)
	@cat $(REVB_STAGE_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_STAMPS)/eco.sha:    $(REVB_BUILD)/start.odb
$(REVB_STAMPS)/finish.sha: $(REVB_BUILD)/eco.odb
$(REVB_STAMPS)/gds.sha:    $(REVB_BUILD)/final.def

# The change is metal only, so the chains and their report stay revision A's
$(REVB_BUILD)/start.odb: $(RIM_BUILD)/final.odb
	mkdir -p $(REVB_BUILD)/reports
	cp $(RIM_BUILD)/reports/scan_chains.txt $(REVB_BUILD)/reports/scan_chains.txt
	cp $(RIM_BUILD)/final_slow.spef $(REVB_BUILD)/start_slow.spef
	cp $(RIM_BUILD)/final_fast.spef $(REVB_BUILD)/start_fast.spef
	cp $< $@

# The ECO's rerouted nets are held to the antenna limit as revision A's are
$(REVB_BUILD)/eco.odb: $(REVB_STAMPS)/eco.sha
	RIM_BUILD=$(REVB_BUILD) ECO_OUTPUT=eco.odb $(OPENROAD) -log $(REVB_LOGS)/eco.log flow/eco_revb.tcl
	$(ANTENNA_PINS) $@ $(REVB_BUILD)/reports/eco_antenna_pins.txt 150 200 2>&1 | tee $(REVB_LOGS)/eco_antenna_pins.log

$(REVB_BUILD)/final.odb $(REVB_BUILD)/final.def $(REVB_BUILD)/final.v &: $(REVB_STAMPS)/finish.sha
	RIM_BUILD=$(REVB_BUILD) FINISH_INPUT=eco.odb $(OPENROAD) -log $(REVB_LOGS)/final.log flow/finish.tcl
	$(call wire_order,$(REVB_BUILD),$(REVB_LOGS)/final_wire_order.log)

$(REVB_BUILD)/final.gds: $(REVB_STAMPS)/gds.sha
	set -o pipefail; klayout -zz -r flow/finish_gds.py -rd def_file=$(REVB_BUILD)/final.def -rd gds=$@ 2>&1 | tee $(REVB_LOGS)/final_gds.log

revb-eco: $(REVB_BUILD)/eco.odb
revb-final: $(REVB_BUILD)/final.odb $(REVB_BUILD)/final.gds $(REVB_BUILD)/final_filled.gds

# ============================================================================
# Checks on revision B's layout
# ============================================================================

# The same project checks as revision A's, and the ECO's cell count. Their
# self-tests run on revision A's layout.
revb-final-checks: revb-final
	$(MAKE) scan-sim DB=$(REVB_BUILD)/final.odb CHECKS_BUILD=$(REVB_BUILD)/checks/final
	$(MAKE) xcheck-sim XCHECK_DB=$(REVB_BUILD)/final.odb CHECKS_BUILD=$(REVB_BUILD)/checks/final
	openroad -no_init -exit -python scripts/check_floorplan.py --final $(REVB_BUILD)/final.odb
	openroad -no_init -exit -python scripts/check_clock_lead.py $(REVB_BUILD)/final.odb
	$(MAKE) spare-check SPARE_DB=$(REVB_BUILD)/final.odb SPARE_USED=56 SPARE_GENERAL_USED=1
	$(MAKE) eco-count
	$(MAKE) eco-count-selftest
	$(MAKE) eco-layers eco-layers-selftest
	$(MAKE) -j 2 filled-timing FILL_TIMING_LAYOUT=$(REVB_BUILD)
	$(MAKE) -j 3 clock-slew FILL_TIMING_LAYOUT=$(REVB_BUILD)
