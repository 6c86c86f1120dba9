ROUTE_COMMON := flow/fcrx/setup.tcl flow/fcrx/corners.tcl $(sort $(wildcard flow/lib/*.tcl)) $(CONSTRAINTS) $(FLOW_INPUTS)

.PHONY: cts route final gds
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.png
gds: $(FLOW_DIR)/6_final.gds

# CONTENT STAMPS
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb flow/fcrx/cts.tcl $(ROUTE_COMMON)
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb flow/fcrx/route.tcl $(ROUTE_COMMON)
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb flow/fcrx/finish.tcl flow/lib/gds.py $(ROUTE_COMMON)

# STAGES
# The first lines of each stage's report are its row in the run table.
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(LAYOUT) -log $(FLOW_DIR)/4_cts.log flow/fcrx/cts.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }
	@grep -E "^(sram clock: tap|4_cts: wall)" $(FLOW_DIR)/4_cts.log
	@head -17 $(FLOW_DIR)/4_cts.rpt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(LAYOUT) -log $(FLOW_DIR)/5_route.log flow/fcrx/route.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }
	@grep -E "^(routed balance|5_route: wall)" $(FLOW_DIR)/5_route.log
	@head -17 $(FLOW_DIR)/5_1_grt.rpt
	@head -17 $(FLOW_DIR)/5_route.rpt

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.stamp
	$(LAYOUT) -log $(FLOW_DIR)/6_final.log flow/fcrx/finish.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep -E "^(gds:|6_final: wall)" $(FLOW_DIR)/6_final.log
	@head -17 $(FLOW_DIR)/6_final.rpt

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

# HOLD MARGINS
# The hold slack that each stage left at its endpoints, against the same endpoints in the
# timing facts of the last sign-off run of the frozen layout.
SIGNOFF_TIMING := $(BUILD)/signoff/fcrx/timing
HOLD_STAGES := 4_cts 4_cts_shift 5_1_grt 5_2_droute 5_3_repair 6_final
HOLD_MARGINS := 4_cts:func=0.1 5_1_grt:func=0.1 5_3_repair:func=0.03 5_3_repair:shift=0.03
HOLD_FACTS := $(foreach mode,func shift,$(mode):slow=$(SIGNOFF_TIMING)/$(mode)/slow_1p08V_125C/sta.tsv \
    $(mode):fast=$(SIGNOFF_TIMING)/$(mode)/fast_1p32V_m40C/sta.tsv)

.PHONY: hold-margins
hold-margins:
	@for facts in $(HOLD_FACTS); do \
	    test $${facts#*=} -nt $(FLOW_DIR)/6_final.odb \
	        || { echo "hold margins: $${facts#*=} is missing or older than the layout"; exit 1; }; \
	done
	set -o pipefail; python3 scripts/hold_margins.py --signoff $(HOLD_FACTS) \
	    --stage $(foreach stage,$(HOLD_STAGES),$(stage)=$(FLOW_DIR)/$(stage)_hold.tsv) \
	    --margin $(HOLD_MARGINS) | tee $(FLOW_DIR)/hold_margins.txt
