# ============================================================================
# clock_slew.mk : clock-network slew on the filled layout
# ============================================================================

CLOCK_SLEW_LIMIT   ?= 0.25
CLOCK_SLEW_THREADS ?= 2

CS                 = $(FT)/clock_slew
CSS                = $(CS)/selftest
CLOCK_SLEW_MODES   = func shift
CLOCK_SLEW_CORNERS = slow typ fast
CLOCK_SLEW_REPORTS = $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CS)/slew_$(mode)_$(corner).txt))
CLOCK_SLEW_JUDGE   = python3 scripts/check_clock_slew.py --build

.PHONY: clock-slew clock-slew-selftest

# ============================================================================
# Inputs
# ============================================================================

# The sessions rerun when the script, the constraints or the library lists
# change in content, and the judge when its script or the limit does.
$(CS)/inputs.sha: FORCE
	@mkdir -p $(CS)
	@{ cat flow/clock_slew.tcl constraints/rim.sdc; echo $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CS)/judge.sha: FORCE
	@mkdir -p $(CS)
	@{ cat scripts/check_clock_slew.py; echo $(CLOCK_SLEW_LIMIT); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Sessions
# ============================================================================

# One session for each mode and corner. Slow and fast read the scaled
# extractions, typical the nominal one, which the extraction step writes
# first and which therefore has no rule of its own.
define CLOCK_SLEW_SESSION
$(CS)/slew_$(1)_$(2).txt: $(CS)/inputs.sha $(FT)/inputs.md5 $(FT)/filled/final_slow.spef $(FT)/seen.txt
	RIM_MODE=$(1) CLOCK_SLEW_CORNER=$(2) NUM_CORES=$(CLOCK_SLEW_THREADS) CLOCK_SLEW_DB=$(FT)/final.odb \
	    CLOCK_SLEW_LATE=$(FT)/filled/$(3) CLOCK_SLEW_EARLY=$(FT)/none/$(3) CLOCK_SLEW_REPORT=$$@ \
	    $(OPENROAD) -log $(CS)/slew_$(1)_$(2).log flow/clock_slew.tcl
endef
$(foreach mode,$(CLOCK_SLEW_MODES),\
    $(eval $(call CLOCK_SLEW_SESSION,$(mode),slow,final_slow.spef))\
    $(eval $(call CLOCK_SLEW_SESSION,$(mode),typ,final.spef))\
    $(eval $(call CLOCK_SLEW_SESSION,$(mode),fast,final_fast.spef)))

# ============================================================================
# Judgement
# ============================================================================

# A failed judgement leaves no result, so the next make judges again
$(CS)/clock_slew.txt: $(CLOCK_SLEW_REPORTS) $(CS)/judge.sha
	$(CLOCK_SLEW_JUDGE) $(CS) --limit $(CLOCK_SLEW_LIMIT) > $@.new; \
	status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@

clock-slew: $(CS)/clock_slew.txt

# ============================================================================
# Self-tests
# ============================================================================

# The judge must fail on a limit under the measured slews, on one pin raised
# over the limit, and on one pin that timing no longer gives a clock. Both
# pins are the fastest of func at fast, so that no other miss can stand in
# for them.
$(CSS)/passed: $(CLOCK_SLEW_REPORTS) $(CS)/judge.sha
	rm -rf $(CSS) && mkdir -p $(CSS)/raised $(CSS)/unclocked
	! $(CLOCK_SLEW_JUDGE) $(CS) --limit 0.10 > $(CSS)/limit.log 2>&1
	grep -Eq '^FAIL  func slow pins over 0\.10 ns +[1-9][0-9]* +limit 0$$' $(CSS)/limit.log

	tail -n 1 $(CS)/slew_func_fast.txt | awk '$$1 == "pin" && $$3 == "both" {print $$5}' > $(CSS)/pin.txt
	test -s $(CSS)/pin.txt
	for report in $(notdir $(CLOCK_SLEW_REPORTS)); do \
	    ln -s ../../$$report $(CSS)/raised/$$report; ln -s ../../$$report $(CSS)/unclocked/$$report; done
	rm $(CSS)/raised/slew_func_fast.txt $(CSS)/unclocked/slew_func_fast.txt

	sed '$$ s/^pin  [0-9.]* /pin  0.4000 /' $(CS)/slew_func_fast.txt > $(CSS)/raised/slew_func_fast.txt
	! $(CLOCK_SLEW_JUDGE) $(CSS)/raised --limit $(CLOCK_SLEW_LIMIT) > $(CSS)/raised.log 2>&1
	PIN="$$(cat $(CSS)/pin.txt)" awk '$$1 == "FAIL" && $$2 == "func" && $$3 == "fast" && $$4 == ENVIRON["PIN"] && $$5 == "0.4000"' \
	    $(CSS)/raised.log | grep -q .

	timed=$$(awk '$$1 == "pins" {print $$3}' $(CS)/slew_func_fast.txt); \
	sed -e "s/^pins         timing $$timed /pins         timing $$((timed - 1)) /" -e '$$ s/ both / walk /' \
	    $(CS)/slew_func_fast.txt > $(CSS)/unclocked/slew_func_fast.txt
	! $(CLOCK_SLEW_JUDGE) $(CSS)/unclocked --limit $(CLOCK_SLEW_LIMIT) > $(CSS)/unclocked.log 2>&1
	PIN="$$(cat $(CSS)/pin.txt)" awk '$$1 == "FAIL" && $$2 == "func" && $$3 == "fast" && $$4 == "on" && $$NF == ENVIRON["PIN"]' \
	    $(CSS)/unclocked.log | grep -q .
	@echo "clock-slew-selftest: the judge failed on a low limit, a raised pin and an unclocked pin, as it must"
	touch $@

clock-slew-selftest: $(CSS)/passed
