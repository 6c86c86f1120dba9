# REGISTER VALUES AFTER RESET
# The bench patch here makes the run registers read SCRATCH, CMD_SID, CMD_OXID, CMD_ARG
# and CMD_RESULT after power-up, and the run reset read them after the power-up with the
# shortest resets and after a core reset that follows commands: all must read 0
# (interface, Register map). The chip database, the grade and the revision take it; the
# frozen level keeps its locked bench, which does not read them, so its function check
# passes the mutant below. Here the frozen RTL runs both with the patched bench and must
# pass. Then copies of the three patched sources and of the frozen RTL with the patched
# bench take a mutant that resets CMD_SID to all ones, and both runs must fail on each at
# CMD_SID (register 010).
REGS_RESET_DIR := $(BUILD)/regs_reset
REGS_RESET_MUTANT := tests/regs_reset/mutant_regs_414.patch
REGS_RESET_ERROR := register 010 reads 00ffffff

# A mutant copy: NAME, the patched source folder it copies, plusargs.
define regs_reset_mutant
	rm -rf $(REGS_RESET_DIR)/$(1)
	mkdir -p $(REGS_RESET_DIR)/$(1)
	cp -r $(2) $(REGS_RESET_DIR)/$(1)/src
	patch -s -p1 -d $(REGS_RESET_DIR)/$(1)/src < $(REGS_RESET_MUTANT)
	! diff -q $(2)/rtl/fcrx_regs.sv $(REGS_RESET_DIR)/$(1)/src/rtl/fcrx_regs.sv > /dev/null
	for test in registers reset; do \
	    $(call fix_sim,$(REGS_RESET_DIR)/$(1)/src,$(3),$$test) > $(REGS_RESET_DIR)/$(1)/$$test.log 2>&1; \
	    grep -q "^BENCH FAIL" $(REGS_RESET_DIR)/$(1)/$$test.log || { echo "$(1) $$test: the mutant passed"; exit 1; }; \
	    grep -m1 "^ERROR.*$(REGS_RESET_ERROR)" $(REGS_RESET_DIR)/$(1)/$$test.log \
	        | sed "s/^/regs-reset-mutant: $(1) $$test: /" | grep . || { echo "$(1) $$test: failed elsewhere"; exit 1; }; \
	done
endef

REGS_RESET_FROZEN := $(REGS_RESET_DIR)/frozen_rtl

.PHONY: regs-reset-mutant
regs-reset-mutant: $(REGS_RESET_MUTANT) $(REGS_BENCH_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(FIX_SOURCES) \
    $(GRADE_SOURCES) $(LP_SOURCES)
	rm -rf $(REGS_RESET_FROZEN)
	mkdir -p $(REGS_RESET_FROZEN)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(REGS_RESET_FROZEN)/src
	for patch in $(REGS_BENCH_PATCHES); do patch -s -p1 -d $(REGS_RESET_FROZEN)/src < $$patch || exit 1; done
	for test in registers reset; do \
	    $(call fix_sim,$(REGS_RESET_FROZEN)/src,,$$test) > $(REGS_RESET_FROZEN)/$$test.log 2>&1; \
	    grep -q "^BENCH PASS" $(REGS_RESET_FROZEN)/$$test.log || { grep -E "^(ERROR|BENCH)" $(REGS_RESET_FROZEN)/$$test.log | head; exit 1; }; \
	    echo "regs-reset-mutant: frozen RTL with the patched bench, $$test: BENCH PASS"; \
	done
	$(call regs_reset_mutant,database,$(FIX_DIR)/src,)
	$(call regs_reset_mutant,grade,$(GRADE_DIR)/src,+period_ns=7.5)
	$(call regs_reset_mutant,revision,$(LP_DIR)/src,)
	$(call regs_reset_mutant,frozen,$(REGS_RESET_FROZEN)/src,)
	@echo "regs-reset-mutant: the runs registers and reset fail on the mutant in the database, the grade, the revision and the frozen RTL"
