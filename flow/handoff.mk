HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/fcrx/handoff.tcl flow/fcrx/setup.tcl flow/fcrx/corners.tcl $(CONSTRAINTS)

HANDOFF_THREADS := 4
HANDOFF_LAYOUT = HANDOFF_THREADS=$(HANDOFF_THREADS) $(LAYOUT)

handoff_views = $(addprefix $(1)/fcrx,.gds .v .lef .pins $(HANDOFF_MODES:%=_%.sdc) \
    $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib))
FROZEN_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/frozen)
ECO_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/eco)
RETIRE_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/eco_retire)
SPARE_VIEWS := $(call handoff_views,$(HANDOFF_DIR)/eco_spare)

.PHONY: handoff handoff-eco handoff-eco-retire handoff-eco-spare handoff-compare handoff-compare-retire
.PHONY: handoff-compare-spare
handoff: $(FROZEN_VIEWS)
handoff-eco: $(ECO_VIEWS)
handoff-eco-retire: $(RETIRE_VIEWS)
handoff-eco-spare: $(SPARE_VIEWS) $(HANDOFF_DIR)/eco_spare/fcrx_spare_cells.csv

# CONTENT STAMPS
$(HANDOFF_DIR)/%/views.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/frozen/views.stamp: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v \
    $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules $(HANDOFF_SCRIPTS)

# The ECO's variables are set in its own include, which is read after this one, so these
# prerequisites are expanded a second time.
.SECONDEXPANSION:
$(HANDOFF_DIR)/eco/views.stamp: $$(ECO_DIR)/fcrx_eco.odb $$(ECO_DIR)/fcrx_eco.gds $$(ECO_DIR)/fcrx_eco.v \
    $$(KIT_VIEWS) $(HANDOFF_SCRIPTS)
$(HANDOFF_DIR)/eco_retire/views.stamp: $$(ECO_RETIRE_DIR)/fcrx_eco_retire.odb $$(ECO_RETIRE_DIR)/fcrx_eco_retire.gds \
    $$(ECO_RETIRE_DIR)/fcrx_eco_retire.v $$(KIT_VIEWS) $(HANDOFF_SCRIPTS)
$(HANDOFF_DIR)/eco_spare/views.stamp: $$(ECO_SPARE_DIR)/fcrx_eco_spare.odb $$(ECO_SPARE_DIR)/fcrx_eco_spare.gds \
    $$(ECO_SPARE_DIR)/fcrx_eco_spare.v $$(KIT_VIEWS) $(HANDOFF_SCRIPTS)

# VIEWS
# One session writes the parasitics, abstract and pin order, then one for each mode
# writes its SDC and one for each corner its timing view. A failed step removes the
# whole set, so the next call redoes it.
# $(1) database without its extension, $(2) extraction rules, $(3) standard-cell Liberty folder
define write_views
	@rm -f $(@D)/fcrx*
	@mkdir -p $(@D)/work
	cp $(1).gds $(@D)/fcrx.gds
	cp $(1).v $(@D)/fcrx.v
	HANDOFF_STEP=layout HANDOFF_DB=$(1).odb HANDOFF_OUT=$(@D) HANDOFF_RULES=$(2) HANDOFF_LIB_DIR=$(3) \
	    $(HANDOFF_LAYOUT) -log $(@D)/work/layout.log flow/fcrx/handoff.tcl > /dev/null \
	    || { tail -20 $(@D)/work/layout.log; rm -f $(@D)/fcrx*; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	    HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_DB=$(1).odb HANDOFF_OUT=$(@D) HANDOFF_LIB_DIR=$(3) \
	        $(HANDOFF_LAYOUT) -log $(@D)/work/sdc_$$mode.log flow/fcrx/handoff.tcl > /dev/null \
	        || { tail -20 $(@D)/work/sdc_$$mode.log; rm -f $(@D)/fcrx*; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_DB=$(1).odb HANDOFF_OUT=$(@D) HANDOFF_LIB_DIR=$(3) \
	        $(HANDOFF_LAYOUT) -log $(@D)/work/model_$$corner.log flow/fcrx/handoff.tcl > /dev/null \
	        || { tail -20 $(@D)/work/model_$$corner.log; rm -f $(@D)/fcrx*; exit 1; }; \
	done
	@grep -h "^handoff:" $(@D)/work/layout.log
	@du -h $(call handoff_views,$(@D))
endef

$(FROZEN_VIEWS) &: $(HANDOFF_DIR)/frozen/views.stamp
	$(call write_views,$(FLOW_DIR)/6_final,$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib)

$(ECO_VIEWS) &: $(HANDOFF_DIR)/eco/views.stamp
	$(call write_views,$(ECO_DIR)/fcrx_eco,$(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules,$(KIT_UPDATE_DIR))

$(RETIRE_VIEWS) &: $(HANDOFF_DIR)/eco_retire/views.stamp
	$(call write_views,$(ECO_RETIRE_DIR)/fcrx_eco_retire,$(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules,$(KIT_UPDATE_DIR))

$(SPARE_VIEWS) &: $(HANDOFF_DIR)/eco_spare/views.stamp
	$(call write_views,$(ECO_SPARE_DIR)/fcrx_eco_spare,$(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules,$(KIT_UPDATE_DIR))

# The spare-cell list goes with the views, for metal-only ECOs at the chip.
$(HANDOFF_DIR)/eco_spare/fcrx_spare_cells.csv: $$(ECO_SPARE_DIR)/spare_cells.csv
	@mkdir -p $(@D)
	cp $< $@

# COMPARES OF VIEWS
# The ECO reroutes nets up to the pins, so the antenna areas of an abstract may change.
# Any other change to the abstract, or any change to the pin order, fails. The full
# differences stay in the compare folder.
# $(1) reference views, $(2) compared views, $(3) compare folder
pin_antenna = awk '/^  PIN /{pin = $$2} /ANTENNA/{$$1 = $$1; print pin, $$0}' $(1)

define compare_views
	@mkdir -p $(3)
	@grep -v -e ANTENNA -e '^#' $(1)/fcrx.lef > $(3)/reference_shapes.lef
	@grep -v -e ANTENNA -e '^#' $(2)/fcrx.lef > $(3)/compared_shapes.lef
	@$(call pin_antenna,$(1)/fcrx.lef) > $(3)/reference_antenna.txt
	@$(call pin_antenna,$(2)/fcrx.lef) > $(3)/compared_antenna.txt
	@echo "handoff-compare: $(2) against $(1)"
	@diff $(1)/fcrx.pins $(2)/fcrx.pins > $(3)/pins.diff; \
	    if [ $$? -eq 0 ]; then \
	        echo "handoff-compare: fcrx.pins equal, $$(($$(wc -l < $(2)/fcrx.pins) - 1)) signal pins"; \
	    else \
	        echo "handoff-compare: fcrx.pins differ"; cat $(3)/pins.diff; \
	    fi
	@diff $(3)/reference_shapes.lef $(3)/compared_shapes.lef > $(3)/shapes.diff; \
	    if [ $$? -eq 0 ]; then \
	        echo "handoff-compare: fcrx.lef equal in outline, pins, layers and obstructions"; \
	    else \
	        echo "handoff-compare: fcrx.lef differs outside the antenna areas"; grep '^[<>]' $(3)/shapes.diff; \
	    fi
	@diff $(3)/reference_antenna.txt $(3)/compared_antenna.txt > $(3)/antenna.diff; \
	    if [ $$? -eq 0 ]; then \
	        echo "handoff-compare: fcrx.lef equal in antenna areas"; \
	    else \
	        echo "handoff-compare: fcrx.lef differs in antenna areas on" \
	            "$$(grep '^[<>]' $(3)/antenna.diff | awk '{print $$2}' | sort -u | wc -l) pins," \
	            "$$(grep -c '^[<>]' $(3)/antenna.diff) lines, the first of them:"; \
	        grep '^[<>]' $(3)/antenna.diff | sort -s -k2,2 | head -12; \
	        echo "handoff-compare: every antenna line in $(3)/antenna.diff"; \
	    fi
	@cmp -s $(1)/fcrx.pins $(2)/fcrx.pins \
	    || { echo "handoff-compare: FAIL, the pin order changed"; exit 1; }
	@cmp -s $(3)/reference_shapes.lef $(3)/compared_shapes.lef \
	    || { echo "handoff-compare: FAIL, the abstract changed outside its antenna areas"; exit 1; }
endef

COMPARE_DIR := $(HANDOFF_DIR)/compare

# ECO AGAINST FROZEN
handoff-compare: $(addprefix $(HANDOFF_DIR)/frozen/fcrx,.lef .pins) $(addprefix $(HANDOFF_DIR)/eco/fcrx,.lef .pins)
	$(call compare_views,$(HANDOFF_DIR)/frozen,$(HANDOFF_DIR)/eco,$(COMPARE_DIR))

# RETIRE ECO AGAINST THE LATE-KIT ECO
# The retire ECO replaces the late-kit database in the chip, so its abstract and pins
# must be those of that database's views.
handoff-compare-retire: $(addprefix $(HANDOFF_DIR)/eco/fcrx,.lef .pins) $(addprefix $(HANDOFF_DIR)/eco_retire/fcrx,.lef .pins)
	$(call compare_views,$(HANDOFF_DIR)/eco,$(HANDOFF_DIR)/eco_retire,$(COMPARE_DIR)/retire)

# SPARE-CELL DATABASE AGAINST THE RETIRE ECO
# The spare-cell database replaces the retire ECO database in the chip.
handoff-compare-spare: $(addprefix $(HANDOFF_DIR)/eco_retire/fcrx,.lef .pins) $(addprefix $(HANDOFF_DIR)/eco_spare/fcrx,.lef .pins)
	$(call compare_views,$(HANDOFF_DIR)/eco_retire,$(HANDOFF_DIR)/eco_spare,$(COMPARE_DIR)/spare)

# AGAINST AN EARLIER RELEASE
# RELEASE_VIEWS names the hand-off folder of an earlier build, with frozen/ and eco/ in it.
.PHONY: handoff-compare-release
handoff-compare-release: handoff-compare-release-frozen handoff-compare-release-eco

handoff-compare-release-%: $(addprefix $(HANDOFF_DIR)/%/fcrx,.lef .pins)
	@test -n "$(RELEASE_VIEWS)" || { echo "handoff-compare-release: give RELEASE_VIEWS"; exit 1; }
	$(call compare_views,$(RELEASE_VIEWS)/$*,$(HANDOFF_DIR)/$*,$(COMPARE_DIR)/release_$*)
