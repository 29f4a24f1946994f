# ============================================================================
# unit.mk : unit benches for behaviour hidden from the ports
# ============================================================================

# Each bench runs in Icarus Verilog on the unit's RTL. It passes only when it
# prints its PASS line and no FAIL line and the simulator exits with 0.
UNIT_BUILD = build/unit

# RTL files of each bench
UNIT_RTL_cdc_dsp_settle     = rtl/rim_cdc_dsp.sv rtl/rim_sync2.sv
UNIT_RTL_ahb_status         = rtl/rim_ahb_regs.sv
UNIT_RTL_status_after_reset = rtl/rim_ahb_regs.sv rtl/rim_cdc_hclk.sv rtl/rim_cdc_dsp.sv rtl/rim_sync2.sv

.PHONY: unit unit-selftest

UNIT_RUN = tests/unit/run_unit.sh

unit:
	$(UNIT_RUN) cdc_dsp_settle $(UNIT_BUILD) $(UNIT_RTL_cdc_dsp_settle)
	$(UNIT_RUN) ahb_status $(UNIT_BUILD) $(UNIT_RTL_ahb_status)
	$(UNIT_RUN) status_after_reset $(UNIT_BUILD) $(UNIT_RTL_status_after_reset)

# Each bench must fail on the mutant it was written for. Each mutant is made
# by sed from the RTL, and the edit must change the expected number of lines,
# so that an edit that no longer matches cannot pass as a killed mutant.
#   settle_count[1] stuck at 1 (the mutant that survives the block's bench)
#   a STATUS clear that wins over its event in the same cycle
#   the first round after hresetn setting no STATUS bit
#   the first capture after a datapath reset taking the copy's own token
#   FRAMING_COUNT loaded in every cycle, not at the end of a round (the
#   mutant that survives the block's bench)
#   the copy token reset by hresetn alone
#   the previous confirmation rule, in which hresetn could clear the
#   confirmation of a snapshot already taken (committed halves in
#   tests/unit/mutants/confirmed_fresh, not made by sed)
UNIT_MUTANTS = $(UNIT_BUILD)/mutants

unit-selftest:
	mkdir -p $(UNIT_MUTANTS)
	sed -e "s/settle_count != 2'd3/(settle_count | 2'd2) != 2'd3/" \
	    -e "s/settle_count + 2'd1/(settle_count | 2'd2) + 2'd1/" \
	    -e "s/(settle_count == 2'd3)/((settle_count | 2'd2) == 2'd3)/" \
	    rtl/rim_cdc_dsp.sv > $(UNIT_MUTANTS)/rim_cdc_dsp.sv
	test "$$(diff rtl/rim_cdc_dsp.sv $(UNIT_MUTANTS)/rim_cdc_dsp.sv | grep -c '^>')" = 3
	! $(UNIT_RUN) cdc_dsp_settle $(UNIT_MUTANTS) $(UNIT_MUTANTS)/rim_cdc_dsp.sv rtl/rim_sync2.sv
	grep -q '^FAIL edge 3 after reset' $(UNIT_MUTANTS)/cdc_dsp_settle.log
	sed -e 's/status_next        = (status & ~hwdata\[5:0\]) | status_events;/status_next        = (status | status_events) \& ~hwdata[5:0];/' \
	    rtl/rim_ahb_regs.sv > $(UNIT_MUTANTS)/rim_ahb_regs.sv
	test "$$(diff rtl/rim_ahb_regs.sv $(UNIT_MUTANTS)/rim_ahb_regs.sv | grep -c '^>')" = 1
	! $(UNIT_RUN) ahb_status $(UNIT_MUTANTS) $(UNIT_MUTANTS)/rim_ahb_regs.sv
	grep -q "^FAIL bit 0 written 1 in its event's cycle" $(UNIT_MUTANTS)/ahb_status.log
	mkdir -p $(UNIT_MUTANTS)/old_first_round
	sed -e 's/^    logic       copy_token;$$/    logic       copy_token; logic first_done; always_ff @(posedge hclk or negedge hresetn) if (!hresetn) first_done <= 1'"'"'b0; else if (round_end) first_done <= 1'"'"'b1;/' \
	    -e 's/^                if (snapshot_token == copy_token) begin$$/                if (!first_done) begin status_events <= 6'"'"'d0; end else if (snapshot_token == copy_token) begin/' \
	    rtl/rim_cdc_hclk.sv > $(UNIT_MUTANTS)/old_first_round/rim_cdc_hclk.sv
	test "$$(diff rtl/rim_cdc_hclk.sv $(UNIT_MUTANTS)/old_first_round/rim_cdc_hclk.sv | grep -c '^>')" = 2
	! $(UNIT_RUN) status_after_reset $(UNIT_MUTANTS)/old_first_round \
	    rtl/rim_ahb_regs.sv $(UNIT_MUTANTS)/old_first_round/rim_cdc_hclk.sv rtl/rim_cdc_dsp.sv rtl/rim_sync2.sv
	grep -q '^FAIL hresetn alone, BIN_DONE event 0 cycles after hresetn' $(UNIT_MUTANTS)/old_first_round/status_after_reset.log
	mkdir -p $(UNIT_MUTANTS)/token_kept
	sed -e 's/assign token_next = token_chosen ? token : ~word_copy_token;/assign token_next = token_chosen ? token : word_copy_token;/' \
	    rtl/rim_cdc_dsp.sv > $(UNIT_MUTANTS)/token_kept/rim_cdc_dsp.sv
	test "$$(diff rtl/rim_cdc_dsp.sv $(UNIT_MUTANTS)/token_kept/rim_cdc_dsp.sv | grep -c '^>')" = 1
	! $(UNIT_RUN) status_after_reset $(UNIT_MUTANTS)/token_kept \
	    rtl/rim_ahb_regs.sv rtl/rim_cdc_hclk.sv $(UNIT_MUTANTS)/token_kept/rim_cdc_dsp.sv rtl/rim_sync2.sv
	grep -q '^FAIL power-up, instance 0, read at 460.000 ns: STATUS 000000Xx' $(UNIT_MUTANTS)/token_kept/status_after_reset.log
	mkdir -p $(UNIT_MUTANTS)/framing_every_cycle
	sed -e 's/^            status_events <= 6'"'"'d0;$$/            status_events <= 6'"'"'d0; framing_count <= snapshot_framing_count;/' \
	    rtl/rim_cdc_hclk.sv > $(UNIT_MUTANTS)/framing_every_cycle/rim_cdc_hclk.sv
	test "$$(diff rtl/rim_cdc_hclk.sv $(UNIT_MUTANTS)/framing_every_cycle/rim_cdc_hclk.sv | grep -c '^>')" = 1
	! $(UNIT_RUN) status_after_reset $(UNIT_MUTANTS)/framing_every_cycle \
	    rtl/rim_ahb_regs.sv $(UNIT_MUTANTS)/framing_every_cycle/rim_cdc_hclk.sv rtl/rim_cdc_dsp.sv rtl/rim_sync2.sv
	grep -q '^FAIL counters after hresetn rose at .*: register 024 reads' $(UNIT_MUTANTS)/framing_every_cycle/status_after_reset.log
	mkdir -p $(UNIT_MUTANTS)/copy_token_hresetn
	sed -e 's/assign copy_reset_n = hresetn | dsp_reset_n;/assign copy_reset_n = hresetn;/' \
	    rtl/rim_cdc_hclk.sv > $(UNIT_MUTANTS)/copy_token_hresetn/rim_cdc_hclk.sv
	test "$$(diff rtl/rim_cdc_hclk.sv $(UNIT_MUTANTS)/copy_token_hresetn/rim_cdc_hclk.sv | grep -c '^>')" = 1
	! $(UNIT_RUN) status_after_reset $(UNIT_MUTANTS)/copy_token_hresetn \
	    rtl/rim_ahb_regs.sv $(UNIT_MUTANTS)/copy_token_hresetn/rim_cdc_hclk.sv rtl/rim_cdc_dsp.sv rtl/rim_sync2.sv
	grep -q '^FAIL hresetn alone, BIN_DONE event 0 cycles after hresetn rose at 8565.000 ns, reset 0 cycles into a round, instance 0, read at 9350.000 ns: STATUS 0000003f' $(UNIT_MUTANTS)/copy_token_hresetn/status_after_reset.log
	! $(UNIT_RUN) status_after_reset $(UNIT_MUTANTS)/confirmed_fresh \
	    rtl/rim_ahb_regs.sv tests/unit/mutants/confirmed_fresh/rim_cdc_hclk.sv tests/unit/mutants/confirmed_fresh/rim_cdc_dsp.sv rtl/rim_sync2.sv
	grep -q '^FAIL first round seen, hresetn 0 cycles after its end' $(UNIT_MUTANTS)/confirmed_fresh/status_after_reset.log
	@echo "unit-selftest: each unit bench failed on its mutant, as it must"
