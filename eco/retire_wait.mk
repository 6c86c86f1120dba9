RETIRE_WAIT_DIR := $(BUILD)/retire_wait
RETIRE_WAIT_LOGS := $(PARK_SEEDS:%=$(RETIRE_WAIT_DIR)/seed/wait_%.log)
RETIRE_WAIT_BROKEN := $(RETIRE_WAIT_DIR)/broken

# RETIRE WAITING UNDER OVERLOAD
# The grade's thirteenth run at seeds 1 to 6, and a copy of the RTL whose waiting retire
# leaves its wait in every cycle without a splice end, which must fail it. The copy is the
# control mutant that the grade's run at 7.5 ns missed without this case.
.PHONY: retire-wait-133 retire-wait-133-negative
retire-wait-133: $(RETIRE_WAIT_LOGS) retire-wait-133-negative
	@grep -h "^BENCH retire_wait_overload: .* while the retire waits" $(RETIRE_WAIT_LOGS)

$(RETIRE_WAIT_DIR)/seed/wait_%.log: $(GRADE_SOURCES)
	@mkdir -p $(@D)
	$(CHECK_SIM) -I$(PARK_GRADE_SRC)/tb --top fcrx_tb $(call PARK_SIM_FILES,$(PARK_GRADE_SRC)) \
	    +test=retire_wait_overload +period_ns=7.5 +seed=$* > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@grep -q "^BENCH PASS" $@.run || { grep "^ERROR" $@.run | head; exit 1; }
	@mv $@.run $@

retire-wait-133-negative: $(GRADE_SOURCES)
	rm -rf $(RETIRE_WAIT_BROKEN)
	mkdir -p $(RETIRE_WAIT_BROKEN)
	cp -r $(PARK_GRADE_SRC)/. $(RETIRE_WAIT_BROKEN)
	sed -i 's/end else if (splice_finish) begin/end else if (!splice_finish) begin/' $(RETIRE_WAIT_BROKEN)/rtl/fcrx_xlookup.sv
	! diff -q $(PARK_GRADE_SRC)/rtl/fcrx_xlookup.sv $(RETIRE_WAIT_BROKEN)/rtl/fcrx_xlookup.sv > /dev/null
	-$(CHECK_SIM) -I$(RETIRE_WAIT_BROKEN)/tb --top fcrx_tb $(call PARK_SIM_FILES,$(RETIRE_WAIT_BROKEN)) \
	    +test=retire_wait_overload +period_ns=7.5 +seed=1 > $(RETIRE_WAIT_BROKEN).log 2>&1
	@grep -q "^BENCH FAIL" $(RETIRE_WAIT_BROKEN).log
	@grep -E "^ERROR.*fabric saw a frame every [0-9.]+ cycles while a retire waited" $(RETIRE_WAIT_BROKEN).log
	@echo "retire-wait-133-negative: the broken copy failed as it must"
