# ============================================================================
# fill_timing.mk : timing with fill, grounded on late paths
# ============================================================================

FILL_TIMING_LAYOUT  ?= $(RIM_BUILD)
FILL_TIMING_FILL    ?= $(FILL_TIMING_LAYOUT)/fill_shapes.txt
FILL_TIMING_BUILD   ?= build/filltime/$(notdir $(FILL_TIMING_LAYOUT))
FILL_TIMING_NET     ?= sp0_a_din[23]
FILL_TIMING_THREADS ?= 2

# Platform pattern standing in for the generator's fill, and its keep-out in um
FILL_TIMING_STAND_IN ?= $(FILL_TIMING_BUILD)/stand_in_fill.txt
FILL_TIMING_KEEPOUT  ?= 1.0

FT                = $(FILL_TIMING_BUILD)
FILL_TIMING_MODES = func shift
FILL_TIMING_CASES = $(foreach mode,$(FILL_TIMING_MODES),$(mode)_slow $(mode)_fast)
FILL_TIMING_TCL   = flow/fill_timing.tcl flow/parasitics.tcl flow/cts_measure.tcl constraints/rim.sdc
FILL_TIMING_RUN   = NUM_CORES=$(FILL_TIMING_THREADS) FILL_TIMING_DB=$(FT)/final.odb
FILL_TIMING_JUDGE = python3 scripts/check_filled_timing.py
FILL_TIMING_SEEN  = python3 flow/fill_report.py --net '$(FILL_TIMING_NET)' --extraction-only

.PHONY: filled-timing filled-timing-stand-in filled-timing-selftest filled-timing-selftest-negative \
        filled-timing-selftest-touching filled-timing-selftest-unseen

# ============================================================================
# Inputs
# ============================================================================

# The layout and the fill are copied once for each new checksum, so that the
# analysis never starts the flow or the fill stage and never reads a file
# that another stage is rewriting.
FILL_TIMING_SPEFS = $(addprefix $(FILL_TIMING_LAYOUT)/,final.spef final_fast.spef final_slow.spef)

# The fill file comes last, where the judge looks for it.
$(FT)/inputs.md5: FORCE
	@for file in $(FILL_TIMING_LAYOUT)/final.odb $(FILL_TIMING_SPEFS) $(FILL_TIMING_FILL); do \
	    test -f $$file || { echo "filled-timing: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FT)/none
	@md5sum $(FILL_TIMING_LAYOUT)/final.odb $(FILL_TIMING_SPEFS) $(FILL_TIMING_FILL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    cp $(FILL_TIMING_LAYOUT)/final.odb $(FT)/final.odb && cp $(FILL_TIMING_SPEFS) $(FT)/none/ && \
	    cp $(FILL_TIMING_FILL) $(FT)/fill_shapes.txt && mv $@.new $@; fi

# ============================================================================
# Fill drawn and extracted
# ============================================================================

$(FT)/filled/final_slow.spef: $(FT)/inputs.md5 $(FILL_TIMING_TCL)
	mkdir -p $(@D)
	$(FILL_TIMING_RUN) FILL_TIMING_STEP=extract FILL_TIMING_WORK=$(@D) FILL_TIMING_SHAPES=$(FT)/fill_shapes.txt \
	    FILL_TIMING_FORM=wires $(OPENROAD) -log $(@D)/extract.log flow/fill_timing.tcl

$(FT)/filled/final_fast.spef: $(FT)/filled/final_slow.spef

# Extraction must see the fill on the chosen net and on all nets together
$(FT)/seen.txt: $(FT)/filled/final_slow.spef flow/fill_report.py
	$(FILL_TIMING_SEEN) --build $(FT) --filled filled > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# ============================================================================
# Timing sessions
# ============================================================================

# One session for each mode and corner, the filled extraction on late paths
# and the unfilled one on early paths. The same sessions with the unfilled
# extraction on both give the figures before fill.
define FILL_TIMING_SESSION
$(FT)/$(3)summary_$(1)_$(2).txt: $(5)
	mkdir -p $$(@D)
	RIM_MODE=$(1) FILL_TIMING_CORNER=$(2) FILL_TIMING_STEP=time FILL_TIMING_WORK=$$(@D) \
	    FILL_TIMING_LATE=$(FT)/$(4)/final_$(2).spef FILL_TIMING_EARLY=$(FT)/none/final_$(2).spef \
	    $(FILL_TIMING_RUN) $(OPENROAD) -log $$(@D)/timing_$(1)_$(2).log flow/fill_timing.tcl
endef
$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,slow fast,\
    $(eval $(call FILL_TIMING_SESSION,$(mode),$(corner),,filled,$(FT)/filled/final_$(corner).spef $(FT)/seen.txt))\
    $(eval $(call FILL_TIMING_SESSION,$(mode),$(corner),unfilled/,none,$(FT)/inputs.md5 $(FILL_TIMING_TCL)))))

# The project's SRAM clock lead and macro hold check, both corners in bounds,
# and the same check without fill
$(FT)/lead_func.txt: LEAD_LATE = $(FT)/filled
$(FT)/lead_func.txt: $(FT)/filled/final_fast.spef $(FT)/seen.txt
$(FT)/unfilled/lead_func.txt: LEAD_LATE = $(FT)/none
$(FT)/unfilled/lead_func.txt: $(FT)/inputs.md5
$(FT)/lead_func.txt $(FT)/unfilled/lead_func.txt: scripts/check_clock_lead.py scripts/check_filled_timing.py
	mkdir -p $(@D)
	RIM_MODE=func python3 scripts/check_filled_timing.py lead \
	    --threads $(FILL_TIMING_THREADS) --late $(LEAD_LATE) --early $(FT)/none \
	    --report $@ $(FT)/final.odb > $(@D)/lead_func.log 2>&1 || { tail -20 $(@D)/lead_func.log; exit 1; }

# The same paths timed with the filled extraction on either side
$(FT)/bounds.txt: $(FT)/filled/final_slow.spef $(FT)/seen.txt
	RIM_MODE=func FILL_TIMING_CORNER=slow FILL_TIMING_STEP=bounds FILL_TIMING_WORK=$(FT) \
	    FILL_TIMING_LATE=$(FT)/filled/final_slow.spef FILL_TIMING_EARLY=$(FT)/none/final_slow.spef \
	    $(FILL_TIMING_RUN) $(OPENROAD) -log $(FT)/bounds.log flow/fill_timing.tcl

# ============================================================================
# Judgement
# ============================================================================

filled-timing: $(foreach case,$(FILL_TIMING_CASES),$(FT)/summary_$(case).txt $(FT)/unfilled/summary_$(case).txt) \
               $(FT)/lead_func.txt $(FT)/unfilled/lead_func.txt $(FT)/bounds.txt
	$(FILL_TIMING_JUDGE) judge --build $(FT) --unfilled $(FT)/unfilled > $(FT)/filled_timing.txt; \
	status=$$?; cat $(FT)/filled_timing.txt; exit $$status

# ============================================================================
# Stand-in fill
# ============================================================================

# The layout is read where it lies and is not written.
filled-timing-stand-in:
	mkdir -p $(FT)
	NUM_CORES=$(FILL_TIMING_THREADS) FILL_TIMING_DB=$(FILL_TIMING_LAYOUT)/final.odb FILL_TIMING_STEP=platform \
	    FILL_TIMING_WORK=$(FT) FILL_TIMING_KEEPOUT=$(FILL_TIMING_KEEPOUT) FILL_TIMING_SHAPES=$(FILL_TIMING_STAND_IN) \
	    $(OPENROAD) -log $(FT)/stand_in.log flow/fill_timing.tcl

# ============================================================================
# Self-tests
# ============================================================================

FTS = $(FT)/selftest
FILL_TIMING_REPORTS = $(foreach case,$(FILL_TIMING_CASES),$(FT)/summary_$(case).txt) $(FT)/lead_func.txt $(FT)/bounds.txt

filled-timing-selftest: filled-timing-selftest-negative filled-timing-selftest-touching filled-timing-selftest-unseen
	@echo "filled-timing-selftest: the judge, the spacing check and the extraction check failed on their bad inputs, as they must"

# One hold slack made negative must add exactly that figure to the judge's
# misses, whatever the real reports give.
filled-timing-selftest-negative: $(FILL_TIMING_REPORTS)
	rm -rf $(FTS)/negative && mkdir -p $(FTS)/negative
	for file in inputs.md5 seen.txt filled none $(notdir $(FILL_TIMING_REPORTS)); do ln -s ../../$$file $(FTS)/negative/$$file; done
	$(FILL_TIMING_JUDGE) judge --build $(FTS)/negative > $(FTS)/negative_before.log 2>&1 || true
	rm $(FTS)/negative/summary_func_fast.txt
	sed 's/^hold         WNS  *[0-9.]* ns/hold         WNS   -0.001 ns/' $(FT)/summary_func_fast.txt > $(FTS)/negative/summary_func_fast.txt
	grep -q '^hold         WNS   -0.001 ns' $(FTS)/negative/summary_func_fast.txt
	! $(FILL_TIMING_JUDGE) judge --build $(FTS)/negative > $(FTS)/negative.log 2>&1
	grep -q '^FAIL  func fast hold WNS  *-0.001 ns' $(FTS)/negative.log
	test $$(grep '^FAIL ' $(FTS)/negative.log | grep -vc '^FAIL  filled timing of') \
	    -eq $$(( $$(grep '^FAIL ' $(FTS)/negative_before.log | grep -vc '^FAIL  filled timing of') + 1 ))

# The platform's pattern with no keep-out puts fill against signal wires,
# which the extraction step must refuse before it extracts.
filled-timing-selftest-touching: $(FT)/inputs.md5
	rm -rf $(FTS)/touching && mkdir -p $(FTS)/touching
	$(FILL_TIMING_RUN) FILL_TIMING_STEP=platform FILL_TIMING_WORK=$(FTS)/touching FILL_TIMING_KEEPOUT=0 \
	    FILL_TIMING_SHAPES=$(FTS)/touching/fill_shapes.txt $(OPENROAD) -log $(FTS)/touching/platform.log flow/fill_timing.tcl
	! $(FILL_TIMING_RUN) FILL_TIMING_STEP=extract FILL_TIMING_WORK=$(FTS)/touching FILL_TIMING_SHAPES=$(FTS)/touching/fill_shapes.txt \
	    FILL_TIMING_FORM=wires $(OPENROAD) flow/fill_timing.tcl > $(FTS)/touching/extract.log 2>&1
	grep -q 'fill shapes are nearer to drawn metal than the kit' $(FTS)/touching/extract.log
	grep -q '^spacing  Metal2 .*: signal [1-9]' $(FTS)/touching/extraction.txt
	test ! -f $(FTS)/touching/final.spef

# The check that extraction sees the fill must fail on the unfilled
# extraction, and on fill left as dbFill objects, which OpenRCX ignores.
filled-timing-selftest-unseen: $(FT)/seen.txt
	rm -rf $(FTS)/unseen && mkdir -p $(FTS)/unseen/objects
	! $(FILL_TIMING_SEEN) --build $(FT) --filled none > $(FTS)/unseen/unfilled.log 2>&1
	grep -q 'FAIL  extraction does not see the fill in none' $(FTS)/unseen/unfilled.log
	$(FILL_TIMING_RUN) FILL_TIMING_STEP=extract FILL_TIMING_WORK=$(FTS)/unseen/objects FILL_TIMING_SHAPES=$(FT)/fill_shapes.txt \
	    FILL_TIMING_FORM=objects $(OPENROAD) -log $(FTS)/unseen/objects/extract.log flow/fill_timing.tcl
	ln -s ../../none $(FTS)/unseen/none
	! $(FILL_TIMING_SEEN) --build $(FTS)/unseen --filled objects > $(FTS)/unseen/objects.log 2>&1
	grep -q 'FAIL  extraction does not see the fill in objects' $(FTS)/unseen/objects.log
