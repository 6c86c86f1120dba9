PARK_DIR := $(BUILD)/park_133
PARK_WINDOW_PATCH := eco/park_133/window.patch
PARK_SEEDS := 1 2 3 4 5 6

# THE GRADE'S PARK RUN
# The grade's bench with its own park run, at 7.5 ns and seeds 1 to 6, and two broken
# copies that must fail: one asserts a loss at 9.0 us, where the grade loses nothing, and
# one moves the deadline up to the certain-loss delay, where the grade loses frames.
PARK_GRADE_SRC := $(GRADE_DIR)/src
PARK_SEED_LOGS := $(PARK_SEEDS:%=$(PARK_DIR)/seed/park_%.log)
PARK_SIM_FILES = $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/tb/fcrx_tb.sv

.PHONY: park-133 park-133-seeds park-133-negative
park-133: park-133-seeds park-133-negative
park-133-seeds: $(PARK_SEED_LOGS)
	@grep -h "^BENCH park: " $^

$(PARK_DIR)/seed/park_%.log: $(GRADE_SOURCES)
	@mkdir -p $(@D)
	$(CHECK_SIM) -I$(PARK_GRADE_SRC)/tb --top fcrx_tb $(call PARK_SIM_FILES,$(PARK_GRADE_SRC)) \
	    +test=park +period_ns=7.5 +seed=$* > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@grep -q "^BENCH PASS" $@.run || { grep "^ERROR" $@.run | head; exit 1; }
	@mv $@.run $@

# A broken copy: NAME, the sed edit of the patched bench, and the error it must give.
define park_negative
	rm -rf $(PARK_DIR)/negative/$(1)
	mkdir -p $(PARK_DIR)/negative/$(1)
	cp -r $(PARK_GRADE_SRC)/. $(PARK_DIR)/negative/$(1)
	sed -i '$(2)' $(PARK_DIR)/negative/$(1)/tb/bench_cases.svh
	! diff -q $(PARK_GRADE_SRC)/tb/bench_cases.svh $(PARK_DIR)/negative/$(1)/tb/bench_cases.svh > /dev/null
	-$(CHECK_SIM) -I$(PARK_DIR)/negative/$(1)/tb --top fcrx_tb $(call PARK_SIM_FILES,$(PARK_DIR)/negative/$(1)) \
	    +test=park +period_ns=7.5 +seed=1 > $(PARK_DIR)/negative/$(1).log 2>&1
	@grep -q "^BENCH FAIL" $(PARK_DIR)/negative/$(1).log
	@grep -E "$(3)" $(PARK_DIR)/negative/$(1).log
	@echo "park-133-negative: $(1) failed as it must"
endef

park-133-negative: $(GRADE_SOURCES)
	$(call park_negative,loss_at_9us,s/CERTAIN_FULL_US = 9.7;/CERTAIN_FULL_US = 9.0;/,^ERROR.*port 0 lost nothing with the acknowledge 9.0 us)
	$(call park_negative,deadline_at_certain,s/DEADLINE_FULL_US = 7.6;/DEADLINE_FULL_US = 9.7;/,^ERROR.*port 0 lost [0-9]+ frames with the acknowledge 9.7 us)

# LOSS WINDOW
# A measurement outside sign-off and CI: the park run's step repeated every 0.1 us from each
# clock's deadline, at both core clocks and seeds 1 to 6, with probes on the ring. The table
# gives the first delay that loses a frame and fails unless it lies between the deadline and
# the certain-loss delay.
PARK_WINDOW_DIR := $(PARK_DIR)/window
PARK_WINDOW_SRC := $(PARK_WINDOW_DIR)/src
PARK_WINDOW_CLOCKS := 115 133
PARK_WINDOW_LOGS := $(foreach clock,$(PARK_WINDOW_CLOCKS),$(foreach size,full header, \
    $(PARK_SEEDS:%=$(PARK_WINDOW_DIR)/log/$(clock)_$(size)_%.log)))
park_period = $(if $(filter 133,$(1)),7.5,8.695)
park_from = $(if $(filter header,$(2)),16.7,$(if $(filter 133,$(1)),7.6,7.3))
park_to = $(if $(filter header,$(1)),19.0,12.0)
park_words = $(if $(filter header,$(1)),3,267)

.PHONY: park-window park-window-negative
park-window: $(PARK_WINDOW_DIR)/window.txt
park-window-negative: $(PARK_WINDOW_LOGS)
	! python3 scripts/park_window.py --locked tb/bench_cases.svh --grade $(PARK_WINDOW_SRC)/tb/bench_cases.svh \
	    --certain-full 9.6 $(PARK_WINDOW_LOGS) > $(PARK_WINDOW_DIR)/negative.txt
	@tail -3 $(PARK_WINDOW_DIR)/negative.txt
	@echo "park-window-negative: the table refused a certain-loss delay of 9.6 us"

PARK_WINDOW_PATCHES := $(ECO_IFACE_PATCHES) eco/park_133/bench.patch $(PARK_WINDOW_PATCH)

$(PARK_WINDOW_DIR)/src.stamp: $(PARK_WINDOW_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(PARK_WINDOW_SRC)/tb/fcrx_tb.sv: $(PARK_WINDOW_DIR)/src.stamp
	rm -rf $(PARK_WINDOW_SRC)
	mkdir -p $(PARK_WINDOW_SRC)
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(PARK_WINDOW_SRC)
	for patch in $(PARK_WINDOW_PATCHES); do patch -s -p1 -d $(PARK_WINDOW_SRC) < $$patch || exit 1; done

# Each log is named CLOCK_SIZE_SEED.
park_field = $(word $(1),$(subst _, ,$(2)))

$(PARK_WINDOW_DIR)/log/%.log: $(PARK_WINDOW_SRC)/tb/fcrx_tb.sv
	@mkdir -p $(@D)
	$(CHECK_SIM) -I$(PARK_WINDOW_SRC)/tb --top fcrx_tb $(call PARK_SIM_FILES,$(PARK_WINDOW_SRC)) \
	    +test=park_window +period_ns=$(call park_period,$(call park_field,1,$*)) +seed=$(call park_field,3,$*) \
	    +window_words=$(call park_words,$(call park_field,2,$*)) \
	    +window_deadline_us=$(call park_from,$(call park_field,1,$*),$(call park_field,2,$*)) \
	    +window_from_us=$(call park_from,$(call park_field,1,$*),$(call park_field,2,$*)) \
	    +window_to_us=$(call park_to,$(call park_field,2,$*)) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@grep -q "^BENCH PASS" $@.run || { grep "^ERROR" $@.run | head; exit 1; }
	@mv $@.run $@

$(PARK_WINDOW_DIR)/window.txt: $(PARK_WINDOW_LOGS) scripts/park_window.py
	set -o pipefail; python3 scripts/park_window.py --locked tb/bench_cases.svh \
	    --grade $(PARK_WINDOW_SRC)/tb/bench_cases.svh $(PARK_WINDOW_LOGS) | tee $@.new
	@mv $@.new $@
