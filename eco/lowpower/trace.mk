TRACE_DIR := $(BUILD)/lp_trace
TRACE_REF_SRC ?= $(FIX_DIR)/src
TRACE_REV_SRC ?= $(BUILD)/fcrx_lp/src
TRACE_MONITOR := tests/trace/fcrx_trace.sv
TRACE_DELAY_PATCH := eco/lowpower/delay_beat.patch
TRACE_SEEDS := 1 2 3 4 5 6
TRACE_CI_SEEDS := 1

# The bench's runs, with the retire and allocating cases that release 1.3 adds and the
# cases of the release 1.7 mends as one run.
TRACE_RUNS := $(shell python3 -c "import json; \
    print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('design.json'))['bench']['plusargs']))") $(FIX_TEST)

# PORT TRACES
# Every run of the bench is repeated on the reference and the revision with a monitor
# beside the bench, which writes each fabric beat and register response with its cycle.
trace_sources = $(addprefix $(1)/,$(DESIGN_FILES)) $(sort $(wildcard $(1)/tb/*.sv $(1)/tb/*.svh))
trace_logs = $(foreach run,$(TRACE_RUNS),$(foreach seed,$(2),$(TRACE_DIR)/$(1)/$(run)_$(seed).log))

$(TRACE_DIR)/ref/src.stamp: $(call trace_sources,$(TRACE_REF_SRC)) $(TRACE_MONITOR) FORCE
	$(content_stamp)

$(TRACE_DIR)/rev/src.stamp: $(call trace_sources,$(TRACE_REV_SRC)) $(TRACE_MONITOR) FORCE
	$(content_stamp)

# A log is named RUN_SEED. It is kept whatever the bench said, so that the compare can
# name every failing run, and it ends with the simulator's exit status.
trace_seed = $(lastword $(subst _, ,$(1)))
trace_test = $(patsubst %_$(call trace_seed,$(1)),%,$(1))

define trace_run
	@mkdir -p $(@D)
	@rm -f $(@:.log=.trace)
	$(CHECK_SIM) -I$(1)/tb --top fcrx_tb --top fcrx_trace $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/tb/fcrx_tb.sv \
	    $(TRACE_MONITOR) +test=$(call trace_test,$*) +seed=$(call trace_seed,$*) +trace=$(@:.log=.trace) \
	    > $@.run 2>&1; echo "simulator exit $$?" >> $@.run
	@mv $@.run $@
endef

$(TRACE_DIR)/ref/%.log: $(TRACE_DIR)/ref/src.stamp
	$(call trace_run,$(TRACE_REF_SRC))

$(TRACE_DIR)/rev/%.log: $(TRACE_DIR)/rev/src.stamp
	$(call trace_run,$(TRACE_REV_SRC))

TRACE_COMPARE = python3 scripts/trace_compare.py $(TRACE_DIR)/ref $(TRACE_DIR)/$(2) --runs $(TRACE_RUNS) --seeds $(1)

.PHONY: lp-trace lp-trace-ci lp-trace-negative
lp-trace: $(call trace_logs,ref,$(TRACE_SEEDS)) $(call trace_logs,rev,$(TRACE_SEEDS)) scripts/trace_compare.py
	$(call TRACE_COMPARE,$(TRACE_SEEDS),rev)

lp-trace-ci: $(call trace_logs,ref,$(TRACE_CI_SEEDS)) $(call trace_logs,rev,$(TRACE_CI_SEEDS)) scripts/trace_compare.py
	$(call TRACE_COMPARE,$(TRACE_CI_SEEDS),rev)

# BROKEN REVISION
# A copy of the revision that holds one fabric beat back by a cycle must differ from the
# reference in the workload run.
TRACE_BROKEN_SRC := $(TRACE_DIR)/broken/src

$(TRACE_DIR)/broken/src.stamp: $(call trace_sources,$(TRACE_REV_SRC)) $(TRACE_MONITOR) $(TRACE_DELAY_PATCH) FORCE
	$(content_stamp)

$(TRACE_BROKEN_SRC)/tb/fcrx_tb.sv: $(TRACE_DIR)/broken/src.stamp
	rm -rf $(TRACE_BROKEN_SRC)
	mkdir -p $(TRACE_BROKEN_SRC)
	cp -r $(TRACE_REV_SRC)/. $(TRACE_BROKEN_SRC)
	patch -s -p1 -d $(TRACE_BROKEN_SRC) < $(TRACE_DELAY_PATCH)

$(TRACE_DIR)/broken/%.log: $(TRACE_BROKEN_SRC)/tb/fcrx_tb.sv
	$(call trace_run,$(TRACE_BROKEN_SRC))

lp-trace-negative: $(TRACE_DIR)/ref/workload_1.log $(TRACE_DIR)/broken/workload_1.log scripts/trace_compare.py
	! python3 scripts/trace_compare.py $(TRACE_DIR)/ref $(TRACE_DIR)/broken --runs workload --seeds 1 \
	    > $(TRACE_DIR)/broken/compare.txt
	@cat $(TRACE_DIR)/broken/compare.txt
	@grep -q "^workload seed 1: FAIL, .*DIFFER at line [0-9]" $(TRACE_DIR)/broken/compare.txt
	@echo "lp-trace-negative: the delayed beat was found"
