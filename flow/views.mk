# ============================================================================
# views.mk : hand-off views of revisions A and B
# ============================================================================

REVB_BUILD ?= build/revb
VIEWS      ?= build/views

export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

VIEWS_INPUTS = final.odb final_filled.gds final.v final.spef final_slow.spef final_fast.spef

.PHONY: views views-rim views-revb views-check-selftest

views: views-rim views-revb

# ============================================================================
# Revisions
# ============================================================================

views-rim:  export VIEWS_LAYOUT = $(RIM_BUILD)
views-rim:  export VIEWS_FILLED = build/filltime/$(notdir $(RIM_BUILD))/filled
views-rim:  export VIEWS_DIR    = $(VIEWS)/rim
views-rim:  export VIEWS_WORK   = $(VIEWS)/work/rim
views-revb: export VIEWS_LAYOUT = $(REVB_BUILD)
views-revb: export VIEWS_FILLED = build/filltime/$(notdir $(REVB_BUILD))/filled
views-revb: export VIEWS_DIR    = $(VIEWS)/rim_revb
views-revb: export VIEWS_WORK   = $(VIEWS)/work/rim_revb

# ============================================================================
# Views of one revision
# ============================================================================

# The final layout is no prerequisite, so that the views never start the
# flow. A missing file of the layout stops the target instead.
views-rim views-revb:
	@for file in $(addprefix $(VIEWS_LAYOUT)/,$(VIEWS_INPUTS)) $(addprefix $(VIEWS_FILLED)/,final.spef final_slow.spef final_fast.spef); do \
	    test -f $$file || { echo "views: $$file is missing, so $@ has no final layout to hand off"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

	cp $(VIEWS_LAYOUT)/final_filled.gds $(VIEWS_DIR)/rim.gds
	cp $(VIEWS_LAYOUT)/final.v          $(VIEWS_DIR)/rim.v
	cp $(VIEWS_LAYOUT)/final_slow.spef  $(VIEWS_DIR)/rim_slow.spef
	cp $(VIEWS_LAYOUT)/final.spef       $(VIEWS_DIR)/rim_typ.spef
	cp $(VIEWS_LAYOUT)/final_fast.spef  $(VIEWS_DIR)/rim_fast.spef
	cp $(VIEWS_FILLED)/final_slow.spef  $(VIEWS_DIR)/rim_slow_filled.spef
	cp $(VIEWS_FILLED)/final.spef       $(VIEWS_DIR)/rim_typ_filled.spef
	cp $(VIEWS_FILLED)/final_fast.spef  $(VIEWS_DIR)/rim_fast_filled.spef

	RIM_MODE=func  VIEWS_JOB=constraints $(OPENROAD) -log $(VIEWS_WORK)/constraints_func.log flow/views.tcl
	RIM_MODE=shift VIEWS_JOB=constraints $(OPENROAD) -log $(VIEWS_WORK)/constraints_shift.log flow/views.tcl
	VIEWS_JOB=abstract $(OPENROAD) -log $(VIEWS_WORK)/abstract.log flow/views.tcl
	VIEWS_JOB=model VIEWS_CORNER=slow $(OPENROAD) -log $(VIEWS_WORK)/model_slow.log flow/views.tcl
	VIEWS_JOB=model VIEWS_CORNER=typ  $(OPENROAD) -log $(VIEWS_WORK)/model_typ.log flow/views.tcl
	VIEWS_JOB=model VIEWS_CORNER=fast $(OPENROAD) -log $(VIEWS_WORK)/model_fast.log flow/views.tcl

	VIEWS_JOB=check $(OPENROAD) -log $(VIEWS_WORK)/check.log flow/views.tcl

# ============================================================================
# Self-test
# ============================================================================

VIEWS_CHECKED = rim.lef rim.v rim_slow.lib rim_typ.lib rim_fast.lib rim_func.sdc rim_shift.sdc
VIEWS_SPEFS   = $(foreach corner,slow typ fast,rim_$(corner).spef rim_$(corner)_filled.spef)

# Revision A's views with one constraint that names a missing port, with a
# timing model whose cell is renamed, and with a model that does not state
# its extraction bound, must each fail the read-back.
views-check-selftest: export VIEWS_LAYOUT = $(RIM_BUILD)
views-check-selftest: export VIEWS_WORK   = $(VIEWS)/work/selftest
views-check-selftest:
	rm -rf $(VIEWS_WORK)
	for case in bad_sdc bad_model bad_bound; do \
	    mkdir -p $(VIEWS_WORK)/$$case && \
	    cp $(addprefix $(VIEWS)/rim/,$(VIEWS_CHECKED)) $(VIEWS_WORK)/$$case && \
	    for spef in $(VIEWS_SPEFS); do ln -s $(abspath $(VIEWS)/rim)/$$spef $(VIEWS_WORK)/$$case/$$spef || exit 1; done; \
	done
	sed -i '1,2d' $(VIEWS_WORK)/bad_bound/rim_typ.lib
	! VIEWS_DIR=$(VIEWS_WORK)/bad_bound VIEWS_JOB=check $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/bad_bound.log 2>&1
	grep -q 'FAIL  rim_typ.lib states no extraction bound' $(VIEWS_WORK)/bad_bound.log
	echo 'set_load 0.010 [get_ports no_such_port]' >> $(VIEWS_WORK)/bad_sdc/rim_shift.sdc
	sed -i 's/^  cell ("rim") {/  cell ("rim_other") {/' $(VIEWS_WORK)/bad_model/rim_fast.lib
	! VIEWS_DIR=$(VIEWS_WORK)/bad_sdc VIEWS_JOB=check $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/bad_sdc.log 2>&1
	grep -q 'STA-.*no_such_port' $(VIEWS_WORK)/bad_sdc.log
	! VIEWS_DIR=$(VIEWS_WORK)/bad_model VIEWS_JOB=check $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/bad_model.log 2>&1
	grep -q 'rim_fast.lib holds no cell rim' $(VIEWS_WORK)/bad_model.log
