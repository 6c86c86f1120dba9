ECO_RETIRE_DIR := $(BUILD)/eco_retire
ECO_RETIRE_START ?= $(ECO_DIR)/fcrx_eco.odb
ECO_RETIRE_CONFIG := signoff/fcrx_eco_retire.toml
ECO_RETIRE_PATCHES := eco/retire/rtl.patch eco/retire/bench.patch
ECO_RETIRE_BENCH := $(sort $(wildcard tb/*.sv tb/*.svh))
ECO_RETIRE_SOURCES := $(addprefix $(ECO_RETIRE_DIR)/src/,$(DESIGN_FILES))
ECO_RETIRE_SYNTH_DIR := $(ECO_RETIRE_DIR)/synth
ECO_RETIRE_PATCH := $(ECO_RETIRE_DIR)/patch.json
ECO_RETIRE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_RETIRE_LIBERTY := $(ECO_RETIRE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RETIRE_MACRO_LIBERTY := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
    $(ECO_RETIRE_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_RETIRE_NETLIST_PATCH := $(addprefix $(ECO_RETIRE_DIR)/,patch.json patch.v patch.rpt)

.PHONY: eco-retire-source eco-retire-patch eco-retire-equivalence eco-retire eco-retire-signoff eco-retire-checks
.PHONY: function-retire
eco-retire-source: $(ECO_RETIRE_SOURCES)
eco-retire-patch: $(ECO_RETIRE_PATCH)
eco-retire-equivalence: $(ECO_RETIRE_DIR)/equivalence/pass
eco-retire: $(ECO_RETIRE_DIR)/fcrx_eco_retire.odb

# CONTENT STAMPS
$(ECO_RETIRE_DIR)/src.stamp: $(ECO_RETIRE_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

$(ECO_RETIRE_DIR)/synth.stamp: $(ECO_RETIRE_SOURCES) $(SYNTH_SCRIPT) $(CONSTRAINTS) FORCE
	$(content_stamp)

$(ECO_RETIRE_DIR)/patch.stamp: eco/retire/netlist_patch.py $(ECO_RETIRE_SYNTH_DIR)/1_synth.v $(FLOW_DIR)/1_synth.v \
        $(ECO_DIR)/fcrx_eco.v eco/banned_cells.txt $(ECO_RETIRE_LIBERTY) $(ECO_RETIRE_MACRO_LIBERTY) FORCE
	$(content_stamp)

$(ECO_RETIRE_DIR)/retire.stamp: $(ECO_RETIRE_START) $(ECO_RETIRE_PATCH) $(KIT_VIEWS) eco/retire/eco_retire.tcl \
        eco/banned_cells.txt flow/fcrx/setup.tcl flow/fcrx/corners.tcl flow/lib/stage.tcl flow/lib/scan.tcl $(CONSTRAINTS) \
        $(ECO_TOOL_SETTINGS) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The frozen RTL and bench stay as they are. The patches are applied to a copy.
$(ECO_RETIRE_SOURCES) &: $(ECO_RETIRE_DIR)/src.stamp
	rm -rf $(ECO_RETIRE_DIR)/src
	mkdir -p $(ECO_RETIRE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(ECO_RETIRE_DIR)/src
	for patch in $(ECO_RETIRE_PATCHES); do patch -s -p1 -d $(ECO_RETIRE_DIR)/src < $$patch || exit 1; done

# A copy of design.json that names the patched RTL and bench and adds one run for the
# three retire cases, which the bench also takes one at a time.
$(ECO_RETIRE_DIR)/design.json: design.json $(ECO_RETIRE_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=retire"); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(ECO_RETIRE_DIR)/src $@

# The function checks of the patched RTL and bench, for CI. The configuration names
# the updated kit views, so they are written first.
function-retire: $(ECO_RETIRE_DIR)/design.json $(ECO_RETIRE_SOURCES) $(KIT_VIEWS)
	signoff run $(ECO_RETIRE_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench,coverage --out $(BUILD)/signoff/function_retire

# RESYNTHESIS
$(ECO_RETIRE_SYNTH_DIR)/1_synth.v: $(ECO_RETIRE_DIR)/synth.stamp
	$(call synthesize,$(ECO_RETIRE_SYNTH_DIR),$(ECO_RETIRE_SOURCES))

# NETLIST PATCH
$(ECO_RETIRE_NETLIST_PATCH) &: $(ECO_RETIRE_DIR)/patch.stamp
	python3 eco/retire/netlist_patch.py --frozen $(FLOW_DIR)/1_synth.v --patched $(ECO_RETIRE_SYNTH_DIR)/1_synth.v \
	    --database $(ECO_DIR)/fcrx_eco.v --start $(ECO_DIR)/fcrx_eco.odb \
	    --liberty $(ECO_RETIRE_LIBERTY) $(addprefix --macro-liberty ,$(ECO_RETIRE_MACRO_LIBERTY)) \
	    --banned eco/banned_cells.txt --out $(ECO_RETIRE_DIR)

# The patched netlist, with scan held off, must equal the patched RTL.
$(ECO_RETIRE_DIR)/equivalence/pass: $(ECO_RETIRE_DIR)/patch.v $(ECO_RETIRE_SYNTH_DIR)/1_synth.v $(EQUIV_RUN)
	$(call prove_scan_netlist,$<,$(ECO_RETIRE_SYNTH_DIR)/1_synth_stages,$(@D),$(ECO_RETIRE_SOURCES))

# RETIRE ECO STAGE
# Each step is a session on the database that the step before saved, so a step whose
# own inputs changed is redone alone.
ECO_RETIRE_ENV = ECO_START=$(ECO_RETIRE_START) ECO_PATCH=$(ECO_RETIRE_PATCH) ECO_RETIRE_DIR=$(ECO_RETIRE_DIR) \
    KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) ECO_THREADS=$(ECO_THREADS) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS)

define eco_retire_step
	$(ECO_RETIRE_ENV) ECO_STEP=$(1) $(LAYOUT) -log $(ECO_RETIRE_DIR)/$(2).log eco/retire/eco_retire.tcl > /dev/null \
	    || { tail -20 $(ECO_RETIRE_DIR)/$(2).log; rm -f $@; exit 1; }
endef

$(ECO_RETIRE_DIR)/1_patch.odb: $(ECO_RETIRE_DIR)/retire.stamp
	$(call eco_retire_step,patch,1_patch)

$(ECO_RETIRE_DIR)/2_repair.odb: $(ECO_RETIRE_DIR)/1_patch.odb
	$(call eco_retire_step,repair,2_repair)

$(ECO_RETIRE_DIR)/fcrx_eco_retire.odb: $(ECO_RETIRE_DIR)/2_repair.odb flow/lib/gds.py
	$(call eco_retire_step,finish,fcrx_eco_retire)
	@grep -E "^(cells|nets|hold cells|router|eco_retire:|gds:)" $(ECO_RETIRE_DIR)/fcrx_eco_retire.log

$(ECO_RETIRE_DIR)/fcrx_eco_retire.def $(ECO_RETIRE_DIR)/fcrx_eco_retire.v $(ECO_RETIRE_DIR)/fcrx_eco_retire.gds: \
        $(ECO_RETIRE_DIR)/fcrx_eco_retire.odb

# RETIRE ECO SIGN-OFF
# The project's own checks first: banned cells, hold area, the four-state reset run and
# the scan shift through the chains as the stage left them.
eco-retire-signoff: eco-retire-checks $(ECO_RETIRE_DIR)/design.json $(ECO_RETIRE_SYNTH_DIR)/1_synth.v
	signoff run $(ECO_RETIRE_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/fcrx_eco_retire

eco-retire-checks: $(ECO_RETIRE_DIR)/fcrx_eco_retire.def $(ECO_RETIRE_DIR)/fcrx_eco_retire.v \
        $(ECO_RETIRE_DIR)/equivalence/pass eco-check-cases
	python3 scripts/check_banned_cells.py $(ECO_RETIRE_DIR)/fcrx_eco_retire.def
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(ECO_RETIRE_DIR)/fcrx_eco_retire.def
	$(MAKE) xcheck-netlist scan-check XCHECK_NETLIST=$(ECO_RETIRE_DIR)/fcrx_eco_retire.v \
	    SCAN_NETLIST=$(ECO_RETIRE_DIR)/fcrx_eco_retire.v SCAN_LOG=$(ECO_RETIRE_DIR)/fcrx_eco_retire.log

# CHANGED CELLS AND PICTURE
ECO_RETIRE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(ECO_RETIRE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

.PHONY: eco-retire-picture
eco-retire-picture: $(ECO_RETIRE_DIR)/fcrx_eco_retire.png

$(ECO_RETIRE_DIR)/changed_cells.txt $(ECO_RETIRE_DIR)/added_cells.txt &: $(ECO_DIR)/fcrx_eco.def \
        $(ECO_RETIRE_DIR)/fcrx_eco_retire.def eco/retire/changed_cells.py
	python3 eco/retire/changed_cells.py $(ECO_DIR)/fcrx_eco.def $(ECO_RETIRE_DIR)/fcrx_eco_retire.def \
	    --added $(ECO_RETIRE_DIR)/added_cells.txt > $(ECO_RETIRE_DIR)/changed_cells.txt

$(ECO_RETIRE_DIR)/fcrx_eco_retire.png: $(ECO_RETIRE_DIR)/fcrx_eco_retire.def $(ECO_RETIRE_DIR)/added_cells.txt \
        eco/retire/picture.py
	python3 eco/retire/picture.py $< $@ --mark $(ECO_RETIRE_DIR)/added_cells.txt --lef $(ECO_RETIRE_LEF)
