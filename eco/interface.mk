ECO_IFACE_DIR := $(BUILD)/eco_iface
ECO_IFACE_PATCHES := $(ECO_ALLOC_PATCHES) eco/interface/bench.patch
ECO_IFACE_SOURCES := $(addprefix $(ECO_IFACE_DIR)/src/,$(DESIGN_FILES))
ECO_IFACE_BOUND := tb/fcrx_claim_bound.sv

.PHONY: eco-iface-source eco-iface-bound
eco-iface-source: $(ECO_IFACE_SOURCES)
eco-iface-bound: $(ECO_IFACE_DIR)/claim_bound.log

$(ECO_IFACE_DIR)/src.stamp: $(ECO_IFACE_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The retire RTL with the retire, allocating and interface bench patches on top.
$(ECO_IFACE_SOURCES) &: $(ECO_IFACE_DIR)/src.stamp
	rm -rf $(ECO_IFACE_DIR)/src
	mkdir -p $(ECO_IFACE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(ECO_IFACE_DIR)/src
	for patch in $(ECO_IFACE_PATCHES); do patch -s -p1 -d $(ECO_IFACE_DIR)/src < $$patch || exit 1; done

# The twelfth run takes the retire and allocating cases and then the interface cases, so
# sign-off keeps twelve runs.
$(ECO_IFACE_DIR)/design.json: design.json $(ECO_IFACE_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=retire_alloc_interface"); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(ECO_IFACE_DIR)/src $@

# RETIRE CLAIM BOUND
# Sign-off's bench may not reach inside the design, so the bound is bound into the lookup
# in a run of its own: the twelfth run again, with the bound file added. It needs the
# retire patch's signals, which the frozen RTL does not have.
$(ECO_IFACE_DIR)/claim_bound.log: $(ECO_IFACE_DIR)/src.stamp $(ECO_IFACE_SOURCES)
	$(CHECK_SIM) -I$(ECO_IFACE_DIR)/src/tb --top fcrx_tb $(ECO_IFACE_SOURCES) $(ECO_IFACE_DIR)/src/tb/fcrx_tb.sv \
	    $(ECO_IFACE_DIR)/src/$(ECO_IFACE_BOUND) +test=retire_alloc_interface > $@.run 2>&1 \
	    || { tail -20 $@.run; exit 1; }
	@grep -q "^BENCH PASS" $@.run || { tail -20 $@.run; exit 1; }
	@grep "^FIGURE retire_claims_largest" $@.run
	@mv $@.run $@
