BUILD ?= build
FLOW_DIR := $(BUILD)/flow
export FLOW_DIR

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
# A speed grade adds its settings file and timing views here.
FLOW_INPUTS ?=
# A layout seeded from an earlier one names that layout's placement DEF here.
PLACE_SEED ?=
export PLACE_SEED
FLOW_COMMON := flow/fcrx/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(CONSTRAINTS) $(FLOW_INPUTS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: synth floorplan place picture clean-flow
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
picture: $(FLOW_DIR)/2_floorplan.png $(FLOW_DIR)/3_place.png

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds their
# checksums and is rewritten only when they differ, so touching a file redoes nothing.
.PHONY: FORCE
FORCE:
$(FLOW_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/1_synth.stamp: design.json $(DESIGN_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) tools/tools.mk $(FLOW_INPUTS)
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v flow/fcrx/floorplan.tcl flow/fcrx/pdn.tcl $(FLOW_COMMON)
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb flow/fcrx/place.tcl $(FLOW_COMMON) $(PLACE_SEED)

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(SYNTH) $(SYNTH_SCRIPT) $(FLOW_DIR) $(DESIGN_FILES) > $(FLOW_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040" $(FLOW_DIR)/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(LAYOUT) -log $(FLOW_DIR)/2_floorplan.log flow/fcrx/floorplan.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }
	@grep -E "^outline:" $(FLOW_DIR)/2_floorplan.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(LAYOUT) -log $(FLOW_DIR)/3_place.log flow/fcrx/place.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/3_place.log; exit 1; }
	@head -3 $(FLOW_DIR)/3_place.rpt

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

# PICTURES
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/lib/picture.tcl
	DEF=$< PNG=$@ $(PICTURE) flow/lib/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)
