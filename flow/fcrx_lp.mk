LP_DIR := $(BUILD)/fcrx_lp
LP_CONFIG := signoff/fcrx_lp.toml
LP_FLOW_DIR := $(LP_DIR)/flow
LP_SETTINGS := flow/fcrx_lp/settings.tcl flow/fcrx_133/pins.tcl
LP_PATCHES := $(ECO_ALLOC_PATCHES) $(RELEASE_1_8_RTL_PATCH) eco/lowpower/rtl.patch eco/link/lowpower.patch \
    $(FIX_BENCH_PATCHES) $(RATE_BENCH_PATCHES) $(LINK_BENCH_PATCHES) $(REGS_BENCH_PATCHES)
LP_SOURCES := $(addprefix $(LP_DIR)/src/,$(DESIGN_FILES))

.PHONY: lp-source lp-synth lp-floorplan lp-place lp-cts lp-route lp-final function-lp
lp-source: $(LP_SOURCES) $(LP_DIR)/design.json

# CONTENT STAMPS
$(LP_DIR)/src.stamp: $(LP_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The chip database's RTL and bench, that is the retire patch with the allocating cases
# and the release 1.7 mends, with the revision's clock gates and the cases of the mends.
$(LP_SOURCES) &: $(LP_DIR)/src.stamp
	rm -rf $(LP_DIR)/src
	mkdir -p $(LP_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(LP_DIR)/src
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_DIR)/src < $$patch || exit 1; done

# The bench runs of the chip's database, the twelfth with the retire and allocating cases
# and the cases of the release 1.7 mends.
$(LP_DIR)/design.json: design.json $(LP_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=$(FIX_TEST)"); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(LP_DIR)/src $@

# FLOW
# The block's own flow and constraints in a folder of its own, on the updated kit views.
LP_MAKE = FLOW_SETTINGS=$(firstword $(LP_SETTINGS)) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    SYNTH_LIBERTY_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW_DIR) DESIGN_FILES="$(LP_SOURCES)" \
    FLOW_INPUTS="$(LP_SETTINGS) $(KIT_VIEWS)"

lp-synth lp-floorplan lp-place lp-cts lp-route lp-final: lp-%: $(LP_SOURCES) $(KIT_VIEWS)
	$(LP_MAKE) $*

# SPARE CELLS
# The spare stage of the chip's database, with the same cluster mix, spaced by the free
# sites of this layout.
LP_SPARE_DIR := $(LP_DIR)/spare
LP_FINAL := $(LP_SPARE_DIR)/fcrx_eco_spare
LP_SPARE_MAKE = $(LP_MAKE) ECO_SPARE_DIR=$(LP_SPARE_DIR) ECO_SPARE_START=$(LP_FLOW_DIR)/6_final.odb \
    CHECKS_DIR=$(LP_DIR)/checks

.PHONY: lp-spare lp-checks lp-signoff
lp-spare: $(LP_SOURCES) $(KIT_VIEWS)
	$(LP_MAKE) final gds
	$(LP_SPARE_MAKE) eco-spare eco-spare-list eco-spare-picture

# CHECKS AND SIGN-OFF
# Banned cells, hold area, the four-state reset run and the scan shift, with the chains
# as placement stitched them.
lp-checks: lp-spare eco-check-cases lp-equivalence
	python3 scripts/check_banned_cells.py $(LP_FINAL).def
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(LP_FINAL).def
	$(LP_SPARE_MAKE) xcheck-netlist scan-check XCHECK_NETLIST=$(LP_FINAL).v SCAN_NETLIST=$(LP_FINAL).v \
	    SCAN_LOG=$(LP_FLOW_DIR)/3_place.log

lp-signoff: lp-checks $(LP_DIR)/design.json $(FLOW_DIR)/6_final.def
	signoff run $(LP_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fcrx_lp

function-lp: $(LP_DIR)/design.json $(LP_SOURCES) $(KIT_VIEWS)
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/function_lp

# The revision's database is written by the make that the spare stage runs, where these
# files have rules of their own.
ifneq ($(ECO_SPARE_DIR),$(LP_SPARE_DIR))
$(addprefix $(LP_FINAL),.odb .def .v .gds) $(LP_SPARE_DIR)/spare_cells.csv: lp-spare ;
endif

# POWER TABLES
# Where the power goes, on the chip's database and on the revision, from their sign-off
# folders. The workload carries 1.669 words per cycle.
LP_POWER_DIR := $(LP_DIR)/power
LP_WORDS_PER_CYCLE := 1.669

.PHONY: lp-power
lp-power: $(LP_POWER_DIR)/fcrx_fix.rst $(LP_POWER_DIR)/fcrx_lp.rst

$(LP_POWER_DIR)/%.rst: scripts/power_table.py $(BUILD)/signoff/%/report.json
	@mkdir -p $(@D)
	python3 scripts/power_table.py $(BUILD)/signoff/$* --words-per-cycle $(LP_WORDS_PER_CYCLE) --label $* --near 0.1 \
	    --out $@ > /dev/null

# HAND-OFF VIEWS
LP_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/fcrx_lp)

.PHONY: handoff-lp handoff-compare-lp
handoff-lp: $(LP_VIEWS) $(HANDOFF_DIR)/fcrx_lp/fcrx_spare_cells.csv

$(HANDOFF_DIR)/fcrx_lp/views.stamp: $(addprefix $(LP_FINAL),.odb .gds .v) $(KIT_VIEWS) $(HANDOFF_SCRIPTS) \
    $(LP_SETTINGS) $(CONSTRAINTS)

$(LP_VIEWS): export FLOW_SETTINGS := $(firstword $(LP_SETTINGS))
$(LP_VIEWS): export KIT_UPDATE_DIR := $(abspath $(KIT_UPDATE_DIR))
$(LP_VIEWS) &: $(HANDOFF_DIR)/fcrx_lp/views.stamp
	$(call write_views,$(LP_FINAL),$(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules,$(KIT_UPDATE_DIR))

$(HANDOFF_DIR)/fcrx_lp/fcrx_spare_cells.csv: $(LP_SPARE_DIR)/spare_cells.csv
	@mkdir -p $(@D)
	cp $< $@

# The revision drops into the place of the chip's database, so its pins, pin order and
# abstract must be those of that database's views.
handoff-compare-lp: $(addprefix $(HANDOFF_DIR)/fcrx_fix/fcrx,.lef .pins) $(addprefix $(HANDOFF_DIR)/fcrx_lp/fcrx,.lef .pins)
	$(call compare_views,$(HANDOFF_DIR)/fcrx_fix,$(HANDOFF_DIR)/fcrx_lp,$(COMPARE_DIR)/fcrx_lp)

# EQUIVALENCE
# The delivered netlist, with its chains, clock gates and spare cells, against the
# revision's RTL.
.PHONY: lp-equivalence
lp-equivalence: $(LP_DIR)/equivalence/pass

$(LP_DIR)/equivalence/pass: $(LP_FINAL).v $(LP_SOURCES)
	$(call prove_scan_netlist,$<,$(LP_FLOW_DIR)/1_synth_stages,$(@D),$(LP_SOURCES))

# STAGE POWER
# Power after the tree, with wires estimated from placement, of the revision and of the
# chip database's RTL laid out with the revision's settings, each on the workload activity
# that sign-off recorded for its logic. Run after the sign-off of both databases.
LP_REFERENCE_DIR := $(LP_DIR)/reference
stage_power = FLOW_SETTINGS=$(firstword $(LP_SETTINGS)) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    STAGE_DEF=$(1) ACTIVITY=$(2) $(PICTURE) scripts/stage_power.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }

.PHONY: lp-stage-power
lp-stage-power: $(LP_SOURCES) $(FIX_SOURCES) $(KIT_VIEWS) scripts/stage_power.tcl
	$(LP_MAKE) cts
	$(LP_MAKE) FLOW_DIR=$(LP_REFERENCE_DIR) DESIGN_FILES="$(FIX_SOURCES)" cts
	$(call stage_power,$(LP_REFERENCE_DIR)/4_cts.def,$(BUILD)/signoff/fcrx_fix/activity/activity.tcl,$(LP_DIR)/reference_power.txt)
	$(call stage_power,$(LP_FLOW_DIR)/4_cts.def,$(BUILD)/signoff/fcrx_lp/activity/activity.tcl,$(LP_DIR)/stage_power.txt)
	@grep -H "^Total" $(LP_DIR)/reference_power.txt $(LP_DIR)/stage_power.txt
