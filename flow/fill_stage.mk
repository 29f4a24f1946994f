# ============================================================================
# fill_stage.mk : fill shapes of both revisions and the filled GDS
# ============================================================================

# Folders that hold each revision's final.odb, final.def, final.gds and
# final_slow.spef. The fill files are written beside them.
FILL_REVA ?= $(RIM_BUILD)
FILL_REVB ?= $(REVB_BUILD)

FILL_STAGE_THREADS   ?= 4
FILL_SLACK_THRESHOLD ?= 0.5

FILL_GENERATE = python3 flow/fill_generate.py --threads $(FILL_STAGE_THREADS)

.PHONY: fill-stage fill-shapes fill-stage-selftest
.DELETE_ON_ERROR:
.PRECIOUS: %/fill_inputs.sha %/fill_classes.txt %/fill_metal.gds %/fill_shapes.txt %/fill_summary.txt

# Each revision's stamp is named here, so that make does not treat it as an
# intermediate file. GNU make 4.4 counts an intermediate prerequisite whose
# recipe ran as changed, even when the stamp kept its content and date; revision
# B's stamp, reached only through the pattern rules, then remade its fill on
# every make (revision A's stamp is named by fill_activ.gds's rule below).
.NOTINTERMEDIATE: $(FILL_REVA)/fill_inputs.sha $(FILL_REVB)/fill_inputs.sha

# ============================================================================
# Content stamps
# ============================================================================

# A revision's fill is made again when the content of its layout or of the
# stage's scripts changes, never for a date alone
FILL_SCRIPTS = flow/fill_classes.tcl flow/fill_generate.py flow/fill_merge.py flow/setup.tcl constraints/rim.sdc

%/fill_inputs.sha: FORCE
	@cat $(FILL_SCRIPTS) $*/final.odb $*/final.def $*/final.gds $*/final_slow.spef | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Net classes
# ============================================================================

%/fill_classes.txt: %/fill_inputs.sha
	NUM_CORES=$(FILL_STAGE_THREADS) RIM_MODE=func FILL_DB=$*/final.odb FILL_CLASSES=$@ FILL_SLACK_THRESHOLD=$(FILL_SLACK_THRESHOLD) \
	    $(OPENROAD) -log $*/fill_classes.log flow/fill_classes.tcl

# ============================================================================
# Fill shapes
# ============================================================================

# Activ fill comes from revision A's base alone, so revision B uses the same
# file.
$(FILL_REVA)/fill_activ.gds: $(FILL_REVA)/fill_inputs.sha
	$(FILL_GENERATE) --gds $(FILL_REVA)/final.gds --out $(FILL_REVA) --layers activ \
	    2>&1 | tee $(FILL_REVA)/fill_activ.log; test $${PIPESTATUS[0]} -eq 0

%/fill_metal.gds %/fill_shapes.txt %/fill_summary.txt: %/fill_inputs.sha %/fill_classes.txt $(FILL_REVA)/fill_activ.gds
	$(FILL_GENERATE) --gds $*/final.gds --def $*/final.def --classes $*/fill_classes.txt --activ $(FILL_REVA)/fill_activ.gds \
	    --out $* --layers metal \
	    2>&1 | tee $*/fill_metal.log; test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Filled GDS
# ============================================================================

%/final_filled.gds: %/fill_inputs.sha %/fill_metal.gds $(FILL_REVA)/fill_activ.gds
	python3 flow/fill_merge.py --gds $*/final.gds --fill $(FILL_REVA)/fill_activ.gds $*/fill_metal.gds --out $@

fill-shapes: $(FILL_REVA)/fill_shapes.txt $(FILL_REVB)/fill_shapes.txt

fill-stage: fill-stage-selftest $(FILL_REVA)/final_filled.gds $(FILL_REVB)/final_filled.gds

# ============================================================================
# Self-test
# ============================================================================

# The merge's fill check must fail on fill that breaks its own space and on
# fill drawn on TopMetal2, which is the chip's.
FILL_SELFTEST ?= $(FILL_REVA)/fill_selftest

define FILL_BAD_INPUTS
import sys
import klayout.db as db
for name, layer, boxes in (("close", (10, 22), ((0, 0, 2000, 2000), (2300, 0, 4300, 2000))),
                           ("topmetal2", (134, 22), ((0, 0, 5000, 5000),))):
    layout = db.Layout()
    top = layout.create_cell("rim")
    for box in boxes:
        top.shapes(layout.layer(*layer)).insert(db.Box(*box))
    layout.write(f"{sys.argv[1]}/{name}.gds")
endef
export FILL_BAD_INPUTS

fill-stage-selftest: $(FILL_REVA)/final.gds
	mkdir -p $(FILL_SELFTEST)
	python3 -c "$$FILL_BAD_INPUTS" $(FILL_SELFTEST)
	! python3 flow/fill_merge.py --gds $(FILL_REVA)/final.gds --fill $(FILL_SELFTEST)/close.gds \
	    --out $(FILL_SELFTEST)/close_filled.gds > $(FILL_SELFTEST)/close.log 2>&1
	grep -q 'Metal2 fill has 0 widths under 1.0 um, 1 spaces under 0.42 um' $(FILL_SELFTEST)/close.log
	! python3 flow/fill_merge.py --gds $(FILL_REVA)/final.gds --fill $(FILL_SELFTEST)/topmetal2.gds \
	    --out $(FILL_SELFTEST)/topmetal2_filled.gds > $(FILL_SELFTEST)/topmetal2.log 2>&1
	grep -q 'shapes on 134/22, which is no fill layer' $(FILL_SELFTEST)/topmetal2.log
	@echo "fill-stage-selftest: the fill check failed on both bad inputs, as it must"
