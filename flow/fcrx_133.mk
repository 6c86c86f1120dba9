GRADE_DIR := $(BUILD)/fcrx_133
GRADE_CONFIG := signoff/fcrx_133.toml
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_SETTINGS := flow/fcrx_133/settings.tcl flow/fcrx_133/pins.tcl
GRADE_CONSTRAINTS := $(sort $(wildcard constraints/fcrx_133/*.sdc constraints/fcrx_133/*.tcl)) $(CONSTRAINTS)
GRADE_PATCHES := $(ECO_IFACE_PATCHES) eco/park_133/bench.patch eco/retire_wait/bench.patch $(FIX_RTL_PATCH) \
    eco/fix/bench.patch eco/fix/hook_133.patch eco/rate/bench.patch eco/rate/hook_133.patch $(LINK_BENCH_PATCHES) $(REGS_BENCH_PATCHES)
GRADE_SOURCES := $(addprefix $(GRADE_DIR)/src/,$(DESIGN_FILES))
GRADE_TEST := retire_alloc_interface_wait_rate

# PIN LIST
# The committed list is written from the chip database's DEF. This target writes it
# again and fails if the two differ.
.PHONY: grade-pins
grade-pins: $(FIX_FINAL).def scripts/pin_placement.py
	python3 scripts/pin_placement.py $< --out $(GRADE_DIR)/pins.tcl
	diff flow/fcrx_133/pins.tcl $(GRADE_DIR)/pins.tcl

.PHONY: grade-source grade-synth grade-place grade-cts grade-route grade-final function-grade
grade-source: $(GRADE_SOURCES) $(GRADE_DIR)/design.json

# CONTENT STAMPS
$(GRADE_DIR)/src.stamp: $(GRADE_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The chip database's RTL, whose timing needed no patch of its own, with the bench cases
# of every later patch, the grade's own park run and its overload case.
$(GRADE_SOURCES) &: $(GRADE_DIR)/src.stamp
	rm -rf $(GRADE_DIR)/src
	mkdir -p $(GRADE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(GRADE_DIR)/src
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_DIR)/src < $$patch || exit 1; done

# The grade's core clock and constraints replace the block's, so the bench runs every
# case at 7.5 ns. Its twelfth run adds an automatic retire waiting under overload, which
# the 115 MHz configurations see through SOF drops in their errors run, and the cases of
# the release 1.7 mends.
$(GRADE_DIR)/design.json: design.json $(GRADE_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=$(GRADE_TEST)"); \
	    design["clocks"][0].update(period_ns=7.5, target_ns=7.5); \
	    design["flow"]["sdc"] = ["constraints/fcrx_133/fcrx_func.sdc"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(GRADE_DIR)/src $@

# FLOW
# The grade runs the block's own flow in a folder of its own, with its constraints and
# the updated kit views named by its settings file. As in the chip's database, the
# placement starts from the release 1.8 layout's.
grade_make = FLOW_SETTINGS=$(firstword $(GRADE_SETTINGS)) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    SYNTH_SDC=constraints/fcrx_133/fcrx_func.sdc SYNTH_LIBERTY_DIR=$(abspath $(KIT_UPDATE_DIR)) PLACE_SEED=$(3) \
    $(MAKE) --no-print-directory FLOW_DIR=$(1) DESIGN_FILES="$(2)" \
    CONSTRAINTS="$(GRADE_CONSTRAINTS)" FLOW_INPUTS="$(GRADE_SETTINGS) $(KIT_VIEWS)"
GRADE_MAKE = $(call grade_make,$(GRADE_FLOW_DIR),$(GRADE_SOURCES),$(GRADE_SEED))

grade-synth grade-place grade-cts grade-route grade-final: grade-%: $(GRADE_SOURCES) $(KIT_VIEWS) grade-seed
	$(GRADE_MAKE) $*

# PLACEMENT SEED
GRADE_SEED_DIR := $(GRADE_DIR)/seed
GRADE_SEED_PATCHES := $(ECO_IFACE_PATCHES) $(RELEASE_1_8_RTL_PATCH)
GRADE_SEED_SOURCES := $(addprefix $(GRADE_SEED_DIR)/src/,$(DESIGN_FILES))
GRADE_SEED := $(GRADE_SEED_DIR)/flow/3_place.def

$(GRADE_SEED_DIR)/src.stamp: $(GRADE_SEED_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(GRADE_SEED_SOURCES) &: $(GRADE_SEED_DIR)/src.stamp
	rm -rf $(GRADE_SEED_DIR)/src
	mkdir -p $(GRADE_SEED_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(GRADE_SEED_DIR)/src
	for patch in $(GRADE_SEED_PATCHES); do patch -s -p1 -d $(GRADE_SEED_DIR)/src < $$patch || exit 1; done

.PHONY: grade-seed
grade-seed: $(GRADE_SEED_SOURCES) $(KIT_VIEWS)
	$(call grade_make,$(GRADE_SEED_DIR)/flow,$(GRADE_SEED_SOURCES),) place

# SPARE CELLS
# The spare stage of the chip's database, on the grade's routed database, with the same
# cluster mix. The plan spaces the clusters by the free sites of this layout.
GRADE_SPARE_DIR := $(GRADE_DIR)/spare
GRADE_FINAL := $(GRADE_SPARE_DIR)/fcrx_eco_spare
GRADE_SPARE_MAKE = $(GRADE_MAKE) ECO_SPARE_DIR=$(GRADE_SPARE_DIR) ECO_SPARE_START=$(GRADE_FLOW_DIR)/6_final.odb \
    CHECKS_DIR=$(GRADE_DIR)/checks

.PHONY: grade-spare grade-checks grade-signoff
grade-spare: $(GRADE_SOURCES) $(KIT_VIEWS) grade-seed
	$(GRADE_MAKE) final gds
	$(GRADE_SPARE_MAKE) eco-spare eco-spare-list eco-spare-picture

# CHECKS AND SIGN-OFF
# Banned cells, hold area, the four-state reset run and the scan shift, with the chains
# as placement stitched them.
grade-checks: grade-spare eco-check-cases
	python3 scripts/check_banned_cells.py $(GRADE_FINAL).def
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(GRADE_FINAL).def
	$(GRADE_SPARE_MAKE) xcheck-netlist scan-check XCHECK_NETLIST=$(GRADE_FINAL).v SCAN_NETLIST=$(GRADE_FINAL).v \
	    SCAN_LOG=$(GRADE_FLOW_DIR)/3_place.log

grade-signoff: grade-checks $(GRADE_DIR)/design.json $(FLOW_DIR)/6_final.def
	signoff run $(GRADE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fcrx_133

function-grade: $(GRADE_DIR)/design.json $(GRADE_SOURCES) $(KIT_VIEWS)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/function_133

# The grade's database is written by the make that the spare stage runs, where these
# files have rules of their own.
ifneq ($(ECO_SPARE_DIR),$(GRADE_SPARE_DIR))
$(addprefix $(GRADE_FINAL),.odb .def .v .gds) $(GRADE_SPARE_DIR)/spare_cells.csv: grade-spare ;
endif

# HAND-OFF VIEWS
# The grade's views are written as the chip database's are, with its own constraints.
GRADE_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/fcrx_133)

.PHONY: handoff-133 handoff-compare-133
handoff-133: $(GRADE_VIEWS) $(HANDOFF_DIR)/fcrx_133/fcrx_spare_cells.csv

$(HANDOFF_DIR)/fcrx_133/views.stamp: $(addprefix $(GRADE_FINAL),.odb .gds .v) $(KIT_VIEWS) $(HANDOFF_SCRIPTS) \
    $(GRADE_SETTINGS) $(GRADE_CONSTRAINTS)

$(GRADE_VIEWS): export FLOW_SETTINGS := $(firstword $(GRADE_SETTINGS))
$(GRADE_VIEWS): export KIT_UPDATE_DIR := $(abspath $(KIT_UPDATE_DIR))
$(GRADE_VIEWS) &: $(HANDOFF_DIR)/fcrx_133/views.stamp
	$(call write_views,$(GRADE_FINAL),$(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules,$(KIT_UPDATE_DIR))

$(HANDOFF_DIR)/fcrx_133/fcrx_spare_cells.csv: $(GRADE_SPARE_DIR)/spare_cells.csv
	@mkdir -p $(@D)
	cp $< $@

# The grade drops into the place of the chip's database, so its pins, pin order and
# abstract must be those of that database's views.
handoff-compare-133: $(addprefix $(HANDOFF_DIR)/fcrx_fix/fcrx,.lef .pins) $(addprefix $(HANDOFF_DIR)/fcrx_133/fcrx,.lef .pins)
	$(call compare_views,$(HANDOFF_DIR)/fcrx_fix,$(HANDOFF_DIR)/fcrx_133,$(COMPARE_DIR)/fcrx_133)
