ROUTE_COMMON := flow/fcrx/setup.tcl flow/fcrx/corners.tcl $(sort $(wildcard flow/lib/*.tcl)) $(CONSTRAINTS)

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
	@head -13 $(FLOW_DIR)/4_cts.rpt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(LAYOUT) -log $(FLOW_DIR)/5_route.log flow/fcrx/route.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }
	@grep -E "^5_route: wall" $(FLOW_DIR)/5_route.log
	@head -13 $(FLOW_DIR)/5_1_grt.rpt
	@head -13 $(FLOW_DIR)/5_route.rpt

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.stamp
	$(LAYOUT) -log $(FLOW_DIR)/6_final.log flow/fcrx/finish.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep -E "^(gds:|6_final: wall)" $(FLOW_DIR)/6_final.log
	@head -13 $(FLOW_DIR)/6_final.rpt

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb
