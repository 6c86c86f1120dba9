KIT_UPDATE_DIR := $(BUILD)/kit_update
ECO_DIR := $(BUILD)/eco
ECO_START ?= $(FLOW_DIR)/6_final.odb
ECO_THREADS ?= 4
ECO_CONFIG := signoff/fcrx_eco.toml
ECO_TOOL_SETTINGS ?= tools/eco_settings.tcl

KIT_SOURCES := \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
KIT_VIEWS := $(addprefix $(KIT_UPDATE_DIR)/,$(notdir $(KIT_SOURCES)))

.PHONY: kit-update eco eco-signoff eco-check-cases
kit-update: $(KIT_VIEWS)
eco: $(ECO_DIR)/fcrx_eco.odb

# CONTENT STAMPS
# As in the flow, a stamp holds the checksums of its inputs and is rewritten only when
# they differ, so a stage is redone on a change of content, not of date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(KIT_UPDATE_DIR)/kit_update.stamp: eco/kit_update.py eco/banned_cells.txt $(KIT_SOURCES) FORCE
	$(content_stamp)

$(ECO_DIR)/eco.stamp: $(ECO_START) $(KIT_VIEWS) eco/eco.tcl eco/banned_cells.txt \
        flow/fcrx/setup.tcl flow/lib/stage.tcl flow/lib/gds.py $(CONSTRAINTS) $(ECO_TOOL_SETTINGS) FORCE
	$(content_stamp)

# KIT UPDATE
$(KIT_VIEWS) &: $(KIT_UPDATE_DIR)/kit_update.stamp
	python3 eco/kit_update.py --banned eco/banned_cells.txt --out $(KIT_UPDATE_DIR)

# ECO STAGE
$(ECO_DIR)/fcrx_eco.odb: $(ECO_DIR)/eco.stamp
	ECO_START=$(ECO_START) ECO_DIR=$(ECO_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	    ECO_THREADS=$(ECO_THREADS) ECO_TOOL_SETTINGS=$(ECO_TOOL_SETTINGS) \
	    $(LAYOUT) -log $(ECO_DIR)/eco.log eco/eco.tcl > /dev/null \
	    || { tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@grep -E "^(banned|eco:|gds:)" $(ECO_DIR)/eco.log

# A placed start gives no GDS, since it is not routed.
$(ECO_DIR)/fcrx_eco.def $(ECO_DIR)/fcrx_eco.v $(ECO_DIR)/fcrx_eco.gds: $(ECO_DIR)/fcrx_eco.odb

# ECO SIGN-OFF
# The banned-cell and hold-area checks are the project's own. The bad case of the first
# must keep failing.
eco-signoff: $(ECO_DIR)/fcrx_eco.def $(ECO_DIR)/fcrx_eco.gds eco-check-cases
	python3 scripts/check_banned_cells.py $(ECO_DIR)/fcrx_eco.def
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(ECO_DIR)/fcrx_eco.def
	signoff run $(ECO_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/fcrx_eco

eco-check-cases:
	! python3 scripts/check_banned_cells.py tests/cases/banned_cells_bad.def > /dev/null
