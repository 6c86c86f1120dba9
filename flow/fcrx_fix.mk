FIX_DIR := $(BUILD)/fcrx_fix
FIX_CONFIG := signoff/fcrx_fix.toml
FIX_FLOW_DIR := $(FIX_DIR)/flow
FIX_SETTINGS := flow/fcrx_fix/settings.tcl flow/fcrx_133/pins.tcl
RELEASE_1_8_RTL_PATCH := eco/fix/rtl.patch eco/rate/rtl.patch
FIX_RTL_PATCH := $(RELEASE_1_8_RTL_PATCH) eco/link/rtl.patch
FIX_BENCH_PATCHES := eco/fix/bench.patch eco/fix/hook.patch
RATE_BENCH_PATCHES := eco/rate/bench.patch eco/rate/hook.patch
LINK_BENCH_PATCHES := eco/link/bench.patch
REGS_BENCH_PATCHES := tests/regs_reset/bench.patch
FIX_PATCHES := $(ECO_ALLOC_PATCHES) $(FIX_RTL_PATCH) $(FIX_BENCH_PATCHES) $(RATE_BENCH_PATCHES) $(LINK_BENCH_PATCHES) \
    $(REGS_BENCH_PATCHES)
FIX_SOURCES := $(addprefix $(FIX_DIR)/src/,$(DESIGN_FILES))
FIX_TEST := retire_alloc_rate

.PHONY: fix-source fix-synth fix-floorplan fix-place fix-cts fix-route fix-final function-fix
fix-source: $(FIX_SOURCES) $(FIX_DIR)/design.json

# CONTENT STAMPS
$(FIX_DIR)/src.stamp: $(FIX_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The release 1.3 RTL and bench, with the mends of releases 1.7 to 1.9 and their cases on
# top, and the bench's reads of the registers after reset.
$(FIX_SOURCES) &: $(FIX_DIR)/src.stamp
	rm -rf $(FIX_DIR)/src
	mkdir -p $(FIX_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(FIX_DIR)/src
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_DIR)/src < $$patch || exit 1; done

# The twelfth run takes the retire and allocating cases and then the cases of the release
# 1.7 and 1.8 mends, so that sign-off keeps twelve runs.
$(FIX_DIR)/design.json: design.json $(FIX_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=$(FIX_TEST)"); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(FIX_DIR)/src $@

# FLOW
# The block's own flow and constraints in a folder of its own, on the updated kit views.
# The placement starts from the release 1.8 layout's, which is laid out again from the
# release 1.8 RTL with the same flow and settings.
fix_make = FLOW_SETTINGS=$(firstword $(FIX_SETTINGS)) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    SYNTH_LIBERTY_DIR=$(abspath $(KIT_UPDATE_DIR)) PLACE_SEED=$(3) \
    $(MAKE) --no-print-directory FLOW_DIR=$(1) DESIGN_FILES="$(2)" FLOW_INPUTS="$(FIX_SETTINGS) $(KIT_VIEWS)"
FIX_MAKE = $(call fix_make,$(FIX_FLOW_DIR),$(FIX_SOURCES),$(FIX_SEED))

fix-synth fix-floorplan fix-place fix-cts fix-route fix-final: fix-%: $(FIX_SOURCES) $(KIT_VIEWS) fix-seed
	$(FIX_MAKE) $*

# PLACEMENT SEED
FIX_SEED_DIR := $(FIX_DIR)/seed
FIX_SEED_SOURCES := $(addprefix $(FIX_SEED_DIR)/src/,$(DESIGN_FILES))
FIX_SEED := $(FIX_SEED_DIR)/flow/3_place.def

$(FIX_SEED_DIR)/src.stamp: $(ECO_ALLOC_PATCHES) $(RELEASE_1_8_RTL_PATCH) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(FIX_SEED_SOURCES) &: $(FIX_SEED_DIR)/src.stamp
	rm -rf $(FIX_SEED_DIR)/src
	mkdir -p $(FIX_SEED_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(FIX_SEED_DIR)/src
	for patch in $(ECO_ALLOC_PATCHES) $(RELEASE_1_8_RTL_PATCH); do patch -s -p1 -d $(FIX_SEED_DIR)/src < $$patch || exit 1; done

.PHONY: fix-seed
fix-seed: $(FIX_SEED_SOURCES) $(KIT_VIEWS)
	$(call fix_make,$(FIX_SEED_DIR)/flow,$(FIX_SEED_SOURCES),) place

# SPARE CELLS
# The spare stage of release 1.3, with the same cluster mix, spaced by the free sites of
# this layout.
FIX_SPARE_DIR := $(FIX_DIR)/spare
FIX_FINAL := $(FIX_SPARE_DIR)/fcrx_eco_spare
FIX_SPARE_MAKE = $(FIX_MAKE) ECO_SPARE_DIR=$(FIX_SPARE_DIR) ECO_SPARE_START=$(FIX_FLOW_DIR)/6_final.odb \
    CHECKS_DIR=$(FIX_DIR)/checks

.PHONY: fix-spare fix-checks fix-signoff fix-floorplan-check fix-early
fix-spare: $(FIX_SOURCES) $(KIT_VIEWS) fix-seed
	$(FIX_MAKE) final gds
	$(FIX_SPARE_MAKE) eco-spare eco-spare-list eco-spare-picture

# CHECKS AND SIGN-OFF
# Banned cells, hold area, the four-state reset run and the scan shift, with the chains
# as placement stitched them.
fix-checks: fix-spare eco-check-cases fix-equivalence
	python3 scripts/check_banned_cells.py $(FIX_FINAL).def
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(FIX_FINAL).def
	$(FIX_SPARE_MAKE) xcheck-netlist scan-check XCHECK_NETLIST=$(FIX_FINAL).v SCAN_NETLIST=$(FIX_FINAL).v \
	    SCAN_LOG=$(FIX_FLOW_DIR)/3_place.log

fix-signoff: fix-checks $(FIX_DIR)/design.json $(FLOW_DIR)/6_final.def
	signoff run $(FIX_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fcrx_fix

function-fix: $(FIX_DIR)/design.json $(FIX_SOURCES) $(KIT_VIEWS)
	signoff run $(FIX_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench,coverage --out $(BUILD)/signoff/function_fix

# The placed database's floorplan and scan, and its constraints before routing.
fix-floorplan-check: $(FIX_SOURCES) $(KIT_VIEWS) fix-seed
	$(FIX_MAKE) place
	python3 scripts/check_floorplan.py --def $(FIX_FLOW_DIR)/3_place.def --settings flow/fcrx/setup.tcl

fix-early: $(FIX_SOURCES) $(KIT_VIEWS) $(FIX_DIR)/design.json fix-seed
	$(FIX_MAKE) place
	signoff run $(FIX_CONFIG) -j $(JOBS) --early $(FIX_FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early_fix

# The database is written by the make that the spare stage runs, where these files have
# rules of their own.
ifneq ($(ECO_SPARE_DIR),$(FIX_SPARE_DIR))
$(addprefix $(FIX_FINAL),.odb .def .v .gds) $(FIX_SPARE_DIR)/spare_cells.csv: fix-spare ;
endif

# EQUIVALENCE
# The placed netlist with its chains, and the delivered netlist with its chains, clock
# gates and spare cells, against the patched RTL.
.PHONY: fix-equivalence fix-place-equivalence
fix-equivalence: $(FIX_DIR)/equivalence/pass
fix-place-equivalence: $(FIX_DIR)/equivalence_place/pass

$(FIX_DIR)/equivalence/pass: $(FIX_FINAL).v $(FIX_SOURCES)
	$(call prove_scan_netlist,$<,$(FIX_FLOW_DIR)/1_synth_stages,$(@D),$(FIX_SOURCES))

ifneq ($(FLOW_DIR),$(FIX_FLOW_DIR))
$(FIX_FLOW_DIR)/3_place.v: $(FIX_SOURCES) $(KIT_VIEWS) fix-seed
	$(FIX_MAKE) place
endif

$(FIX_DIR)/equivalence_place/pass: $(FIX_FLOW_DIR)/3_place.v $(FIX_SOURCES)
	$(call prove_scan_netlist,$<,$(FIX_FLOW_DIR)/1_synth_stages,$(@D),$(FIX_SOURCES))

# HAND-OFF VIEWS
FIX_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/fcrx_fix)

.PHONY: handoff-fix handoff-compare-fix
handoff-fix: $(FIX_VIEWS) $(HANDOFF_DIR)/fcrx_fix/fcrx_spare_cells.csv

$(HANDOFF_DIR)/fcrx_fix/views.stamp: $(addprefix $(FIX_FINAL),.odb .gds .v) $(KIT_VIEWS) $(HANDOFF_SCRIPTS) \
    $(FIX_SETTINGS) $(CONSTRAINTS)

$(FIX_VIEWS): export FLOW_SETTINGS := $(firstword $(FIX_SETTINGS))
$(FIX_VIEWS): export KIT_UPDATE_DIR := $(abspath $(KIT_UPDATE_DIR))
$(FIX_VIEWS) &: $(HANDOFF_DIR)/fcrx_fix/views.stamp
	$(call write_views,$(FIX_FINAL),$(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules,$(KIT_UPDATE_DIR))

$(HANDOFF_DIR)/fcrx_fix/fcrx_spare_cells.csv: $(FIX_SPARE_DIR)/spare_cells.csv
	@mkdir -p $(@D)
	cp $< $@

# The database takes the place of the frozen layout's in the chip, so its pins, pin order
# and abstract must be those of the frozen views.
handoff-compare-fix: $(addprefix $(HANDOFF_DIR)/frozen/fcrx,.lef .pins) $(addprefix $(HANDOFF_DIR)/fcrx_fix/fcrx,.lef .pins)
	$(call compare_views,$(HANDOFF_DIR)/frozen,$(HANDOFF_DIR)/fcrx_fix,$(COMPARE_DIR)/fcrx_fix)

# CASES OF THE MENDS ON RELEASE 1.3
# The thirteenth run on the release 1.3 RTL must fail, with a miss for each fault that
# zero-delay simulation can show. The register port's checker, bound into both RTLs,
# must fire on release 1.3 and stay quiet on the mended RTL.
FIX_BEFORE_DIR := $(FIX_DIR)/before
FIX_BEFORE_SOURCES := $(addprefix $(FIX_BEFORE_DIR)/src/,$(DESIGN_FILES))
FIX_HOLD_CHECK := tests/fix/fcrx_regs_hold_check.sv
FIX_BEFORE_MISSES := $(FIX_DIR)/before_misses.txt

$(FIX_BEFORE_DIR)/src.stamp: $(ECO_ALLOC_PATCHES) $(FIX_BENCH_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(FIX_BEFORE_SOURCES) &: $(FIX_BEFORE_DIR)/src.stamp
	rm -rf $(FIX_BEFORE_DIR)/src
	mkdir -p $(FIX_BEFORE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(FIX_BEFORE_DIR)/src
	for patch in $(ECO_ALLOC_PATCHES) $(FIX_BENCH_PATCHES); do patch -s -p1 -d $(FIX_BEFORE_DIR)/src < $$patch || exit 1; done

fix_sim = $(CHECK_SIM) -I$(1)/tb --top fcrx_tb $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/tb/fcrx_tb.sv $(2) +test=$(3)

# Each half runs alone on release 1.3, since a stopped queue can end the run early.
.PHONY: fix-before
fix-before: $(FIX_BEFORE_SOURCES) $(FIX_SOURCES) $(FIX_HOLD_CHECK) tests/fix/before_misses.txt
	@mkdir -p $(FIX_BEFORE_DIR)
	-$(call fix_sim,$(FIX_BEFORE_DIR)/src,$(FIX_HOLD_CHECK),fix_rob) > $(FIX_BEFORE_DIR)/before_rob.log 2>&1
	-$(call fix_sim,$(FIX_BEFORE_DIR)/src,$(FIX_HOLD_CHECK),fix_reset) > $(FIX_BEFORE_DIR)/before_reset.log 2>&1
	for half in fix_rob fix_reset; do \
	    $(call fix_sim,$(FIX_DIR)/src,$(FIX_HOLD_CHECK),$$half) > $(FIX_BEFORE_DIR)/after_$$half.log 2>&1 \
	        || { grep -E "^(ERROR|BENCH FAIL)" $(FIX_BEFORE_DIR)/after_$$half.log | head; exit 1; }; \
	    grep -q "^BENCH PASS" $(FIX_BEFORE_DIR)/after_$$half.log || exit 1; \
	done
	@cat $(FIX_BEFORE_DIR)/before_rob.log $(FIX_BEFORE_DIR)/before_reset.log > $(FIX_BEFORE_DIR)/before.log
	@status=0; while IFS='|' read -r fault pattern; do \
	    count=$$(grep -cE "$$pattern" $(FIX_BEFORE_DIR)/before.log); \
	    echo "fix-before: $$fault: $$count lines on release 1.3"; \
	    [ "$$count" -gt 0 ] || status=1; \
	done < tests/fix/before_misses.txt; exit $$status
	@echo "fix-before: every fault shows on release 1.3, and the mended RTL passes with the checker bound in"

# NETS THAT SIGN-OFF EXTRACTS IN PIECES
# Sign-off's extraction left a spare tie net of the release 1.7 layout in two pieces,
# while its routed wires joined and LVS passed. This check walks each such net's wires in
# the DEF and fails unless they form one piece. A net cut in two must fail it. The
# release 1.8 layout has no such net, so the check is outside the sign-off chain.
.PHONY: net-wires-negative
net-wires-negative:
	! python3 scripts/check_net_wires.py tests/cases/net_wires_cut.def tie_cut > /dev/null
	@echo "net-wires-negative: the cut net failed as it must"

FIX_SPLIT_NETS := spare_c093_low_8

.PHONY: fix-net-wires
fix-net-wires: $(FIX_FINAL).def net-wires-negative
	python3 scripts/check_net_wires.py $(FIX_FINAL).def $(FIX_SPLIT_NETS)

# WRITE QUEUE BOUND
# An exhaustive search of the frame writers' bank choice and pops under every beat that
# the parsers can send, in every cycle. With the fuller queue first no word may reach a
# full queue. With port 0 always first the search must find one.
RATE_DIR := $(BUILD)/rate

.PHONY: rate-bound
rate-bound: tests/rate/write_bound.cpp
	@mkdir -p $(RATE_DIR)
	g++ -O2 -std=c++17 -o $(RATE_DIR)/write_bound $<
	$(RATE_DIR)/write_bound > $(RATE_DIR)/write_bound.log || { cat $(RATE_DIR)/write_bound.log; exit 1; }
	@cat $(RATE_DIR)/write_bound.log
	! $(RATE_DIR)/write_bound port0 > $(RATE_DIR)/write_bound_port0.log
	@cat $(RATE_DIR)/write_bound_port0.log
	@echo "rate-bound: the fuller queue first holds every word, and port 0 first fails as it must"

# The search's rules against the RTL: traces of bench runs on the mended RTL, with the
# writers' beats and the reader's banks of every cycle, must give the RTL's queue counts
# in every cycle. A trace with one count changed must fail.
RATE_TRACE := tests/rate/fcrx_write_trace.sv
RATE_TRACE_RUNS := overload workload rate

.PHONY: rate-replay
rate-replay: rate-bound $(FIX_SOURCES) $(RATE_TRACE)
	for run in $(RATE_TRACE_RUNS); do \
	    $(call fix_sim,$(FIX_DIR)/src,$(RATE_TRACE),$$run) +write_trace=$(RATE_DIR)/$$run.trace \
	        > $(RATE_DIR)/$$run.log 2>&1 || { grep -E "^(ERROR|BENCH FAIL)" $(RATE_DIR)/$$run.log | head; exit 1; }; \
	    $(RATE_DIR)/write_bound replay $(RATE_DIR)/$$run.trace || exit 1; \
	done
	$(RATE_DIR)/write_bound replay tests/cases/write_trace_changed.txt; test $$? -eq 1
	@echo "rate-replay: the RTL's queue counts follow the search's rules, and a changed trace fails"

# CASES OF THE RELEASE 1.8 MENDS ON RELEASE 1.7
# The cases run on the release 1.7 RTL must show every fault, and on the mended RTL they
# must pass.
RATE_BEFORE_DIR := $(FIX_DIR)/rate_before
RATE_BEFORE_PATCHES := $(ECO_ALLOC_PATCHES) eco/fix/rtl.patch $(FIX_BENCH_PATCHES) $(RATE_BENCH_PATCHES)
RATE_BEFORE_SOURCES := $(addprefix $(RATE_BEFORE_DIR)/src/,$(DESIGN_FILES))

$(RATE_BEFORE_DIR)/src.stamp: $(RATE_BEFORE_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(RATE_BEFORE_SOURCES) &: $(RATE_BEFORE_DIR)/src.stamp
	rm -rf $(RATE_BEFORE_DIR)/src
	mkdir -p $(RATE_BEFORE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(RATE_BEFORE_DIR)/src
	for patch in $(RATE_BEFORE_PATCHES); do patch -s -p1 -d $(RATE_BEFORE_DIR)/src < $$patch || exit 1; done

.PHONY: rate-before
rate-before: $(RATE_BEFORE_SOURCES) $(FIX_SOURCES) tests/rate/before_misses.txt
	-$(call fix_sim,$(RATE_BEFORE_DIR)/src,,rate) > $(RATE_BEFORE_DIR)/before.log 2>&1
	$(call fix_sim,$(FIX_DIR)/src,,rate) > $(RATE_BEFORE_DIR)/after.log 2>&1 \
	    || { grep -E "^(ERROR|BENCH FAIL)" $(RATE_BEFORE_DIR)/after.log | head; exit 1; }
	grep -q "^BENCH PASS" $(RATE_BEFORE_DIR)/after.log
	@status=0; while IFS='|' read -r fault pattern; do \
	    count=$$(grep -cE "$$pattern" $(RATE_BEFORE_DIR)/before.log); \
	    echo "rate-before: $$fault: $$count lines on release 1.7"; \
	    [ "$$count" -gt 0 ] || status=1; \
	done < tests/rate/before_misses.txt; exit $$status
	@echo "rate-before: every fault shows on release 1.7, and the mended RTL passes"

# CASE OF THE RELEASE 1.9 MEND ON RELEASE 1.8
# The overload on a deep list, run on the release 1.8 RTL at 7.5 ns, must miss 2.02 cycles
# at every kind of list and phase, and the mended RTL must pass the throughput run at both
# core clocks.
LINK_BEFORE_DIR := $(FIX_DIR)/link_before
LINK_BEFORE_PATCHES := $(ECO_ALLOC_PATCHES) $(RELEASE_1_8_RTL_PATCH) $(FIX_BENCH_PATCHES) $(RATE_BENCH_PATCHES) \
    $(LINK_BENCH_PATCHES)
LINK_BEFORE_SOURCES := $(addprefix $(LINK_BEFORE_DIR)/src/,$(DESIGN_FILES))

$(LINK_BEFORE_DIR)/src.stamp: $(LINK_BEFORE_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(LINK_BEFORE_SOURCES) &: $(LINK_BEFORE_DIR)/src.stamp
	rm -rf $(LINK_BEFORE_DIR)/src
	mkdir -p $(LINK_BEFORE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(LINK_BEFORE_DIR)/src
	for patch in $(LINK_BEFORE_PATCHES); do patch -s -p1 -d $(LINK_BEFORE_DIR)/src < $$patch || exit 1; done

.PHONY: link-before
link-before: $(LINK_BEFORE_SOURCES) $(FIX_SOURCES)
	-$(call fix_sim,$(LINK_BEFORE_DIR)/src,,rate) +period_ns=7.5 > $(LINK_BEFORE_DIR)/before.log 2>&1
	grep -h "overload on a deep list, cycles a frame" $(LINK_BEFORE_DIR)/before.log | sed "s/^BENCH [0-9.]* ns: /link-before: release 1.8, 7.5 ns: /"
	test "$$(grep -c '^ERROR.*overload on a deep list, .*, phase' $(LINK_BEFORE_DIR)/before.log)" -eq 6
	for period in 8.695 7.5; do \
	    $(call fix_sim,$(FIX_DIR)/src,,rate) +period_ns=$$period > $(LINK_BEFORE_DIR)/after_$$period.log 2>&1 \
	        || { grep -E "^(ERROR|BENCH FAIL)" $(LINK_BEFORE_DIR)/after_$$period.log | head; exit 1; }; \
	    grep -q "^BENCH PASS" $(LINK_BEFORE_DIR)/after_$$period.log || exit 1; \
	    grep -h "overload on a deep list, cycles a frame" $(LINK_BEFORE_DIR)/after_$$period.log \
	        | sed "s/^BENCH [0-9.]* ns: /link-before: mended, $$period ns: /"; \
	done
	@echo "link-before: every deep-list run misses on release 1.8 at 7.5 ns, and the mended RTL passes"

# OVERLOAD ON A DEEP LIST, LONG
# The fabric holds off for 3,000 cycles under overload on one core queue, and the frame
# interval is measured from 2,000 cycles after the release to the end of a 54,000-cycle
# run. It must stay within 2.02 cycles at both core clocks.
RATE_DEEP_DIR := $(RATE_DIR)/deep

.PHONY: rate-deep
rate-deep: $(FIX_SOURCES) eco/rate/deep.patch
	rm -rf $(RATE_DEEP_DIR)/src
	mkdir -p $(RATE_DEEP_DIR)
	cp -r $(FIX_DIR)/src $(RATE_DEEP_DIR)/src
	patch -s -p1 -d $(RATE_DEEP_DIR)/src < eco/rate/deep.patch
	for period in 8.695 7.5; do \
	    $(call fix_sim,$(RATE_DEEP_DIR)/src,,rate_deep) +period_ns=$$period > $(RATE_DEEP_DIR)/deep_$$period.log 2>&1 || true; \
	    echo "rate-deep: $$period ns: $$(grep -h '^FIGURE rate_deep' $(RATE_DEEP_DIR)/deep_$$period.log)"; \
	done
	grep -q "^BENCH PASS" $(RATE_DEEP_DIR)/deep_8.695.log
	grep -q "^BENCH PASS" $(RATE_DEEP_DIR)/deep_7.5.log

# OVERLOAD AT 24 START PHASES
# The run rate with its overload on one list at 24 start phases in place of four, at both
# core clocks, must hold 2.02 cycles everywhere. Two trials on the release 1.8 RTL with a
# link queue of three alone, which the lookup may issue past, lose frames at some phases
# at 8.695 ns, since the list that the lookup no longer drains then starves the reader of
# banks. They must see a miss. RATE_TRIAL_DEEP=1 prints their deep-list figures as well.
RATE_PHASES_DIR := $(RATE_DIR)/phases
RATE_TRIALS := tests/rate/link_three.patch tests/rate/link_first_wait.patch

.PHONY: rate-phases
rate-phases: $(FIX_SOURCES) $(LINK_BEFORE_SOURCES) tests/rate/phases.patch $(RATE_TRIALS) eco/rate/deep.patch
	rm -rf $(RATE_PHASES_DIR)
	mkdir -p $(RATE_PHASES_DIR)
	cp -r $(FIX_DIR)/src $(RATE_PHASES_DIR)/src
	patch -s -p1 -d $(RATE_PHASES_DIR)/src < tests/rate/phases.patch
	for period in 8.695 7.5; do \
	    $(call fix_sim,$(RATE_PHASES_DIR)/src,,rate) +period_ns=$$period > $(RATE_PHASES_DIR)/rate_$$period.log 2>&1; \
	    grep -h "overload on one list, .*: a frame every" $(RATE_PHASES_DIR)/rate_$$period.log | sed "s/^BENCH [0-9.]* ns: /rate-phases: $$period ns: /"; \
	    grep -q "^BENCH PASS" $(RATE_PHASES_DIR)/rate_$$period.log || exit 1; \
	done
	for trial in $(RATE_TRIALS); do \
	    name=$$(basename $$trial .patch); \
	    cp -r $(LINK_BEFORE_DIR)/src $(RATE_PHASES_DIR)/$$name; \
	    patch -s -p1 -d $(RATE_PHASES_DIR)/$$name < tests/rate/phases.patch || exit 1; \
	    patch -s -p1 -d $(RATE_PHASES_DIR)/$$name < $$trial || exit 1; \
	    $(call fix_sim,$(RATE_PHASES_DIR)/$$name,,rate) > $(RATE_PHASES_DIR)/$$name.log 2>&1; \
	    grep -h "overload on one list, one exchange: a frame every" $(RATE_PHASES_DIR)/$$name.log \
	        | sed "s/^BENCH [0-9.]* ns: /rate-phases: $$name, 8.695 ns: /"; \
	    if ! grep -q "^ERROR.*overload on one list, .*phase" $(RATE_PHASES_DIR)/$$name.log; then \
	        echo "rate-phases: $$name holds 2.02 at every phase"; exit 1; fi; \
	    if [ "$(RATE_TRIAL_DEEP)" = 1 ]; then \
	        patch -s -p1 -d $(RATE_PHASES_DIR)/$$name < eco/rate/deep.patch || exit 1; \
	        for period in 8.695 7.5; do \
	            $(call fix_sim,$(RATE_PHASES_DIR)/$$name,,rate_deep) +period_ns=$$period \
	                > $(RATE_PHASES_DIR)/$$name.deep_$$period.log 2>&1 || true; \
	            echo "rate-phases: $$name, $$period ns: $$(grep -h '^FIGURE rate_deep' $(RATE_PHASES_DIR)/$$name.deep_$$period.log)"; \
	        done; \
	    fi; \
	done
	@echo "rate-phases: the mended RTL holds 2.02 cycles at every start phase, and both trials miss it"

# WRITE QUEUE PROOF
# k-induction on the reorder buffer's RTL with a free reader and free port beats: no
# write queue holds more than five words. On release 1.7 the search for a trace must
# find an overflow. Outside CI, since the proof takes several minutes.
RATE_PROOF_DIR := $(RATE_DIR)/proof

.PHONY: rate-proof
rate-proof: $(FIX_SOURCES) $(RATE_BEFORE_SOURCES) tests/rate/fcrx_write_bound.sby tests/rate/fcrx_write_bound.sv \
    tests/rate/fcrx_sched_free.sv tests/formal/icg_model.sv
	rm -rf $(RATE_PROOF_DIR)
	mkdir -p $(RATE_PROOF_DIR)
	FCRX_RTL=$(abspath $(FIX_DIR)/src/rtl) TMPDIR=/tmp sby -f -d $(RATE_PROOF_DIR)/mended \
	    tests/rate/fcrx_write_bound.sby unlimited > $(RATE_PROOF_DIR)/mended.log 2>&1 || true
	grep -q "DONE (PASS" $(RATE_PROOF_DIR)/mended.log || { tail -5 $(RATE_PROOF_DIR)/mended.log; exit 1; }
	FCRX_RTL=$(abspath $(RATE_BEFORE_DIR)/src/rtl) TMPDIR=/tmp sby -f -d $(RATE_PROOF_DIR)/release_1_7 \
	    tests/rate/fcrx_write_bound.sby unlimited_trace > $(RATE_PROOF_DIR)/release_1_7.log 2>&1 || true
	grep -q "DONE (FAIL" $(RATE_PROOF_DIR)/release_1_7.log || { tail -5 $(RATE_PROOF_DIR)/release_1_7.log; exit 1; }
	@echo "rate-proof: no write queue of the mended RTL holds more than five words, and release 1.7 overflows"
