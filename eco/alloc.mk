ECO_ALLOC_DIR := $(BUILD)/eco_alloc
ECO_ALLOC_PATCHES := $(ECO_RETIRE_PATCHES) eco/alloc/bench.patch
ECO_ALLOC_SOURCES := $(addprefix $(ECO_ALLOC_DIR)/src/,$(DESIGN_FILES))

.PHONY: eco-alloc-source function-alloc
eco-alloc-source: $(ECO_ALLOC_SOURCES)

$(ECO_ALLOC_DIR)/src.stamp: $(ECO_ALLOC_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The retire RTL with the retire bench and the allocating-traffic cases on top.
$(ECO_ALLOC_SOURCES) &: $(ECO_ALLOC_DIR)/src.stamp
	rm -rf $(ECO_ALLOC_DIR)/src
	mkdir -p $(ECO_ALLOC_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(ECO_ALLOC_DIR)/src
	for patch in $(ECO_ALLOC_PATCHES); do patch -s -p1 -d $(ECO_ALLOC_DIR)/src < $$patch || exit 1; done

# The twelfth run takes the three retire cases and then the allocating overload and
# line-rate cases, so sign-off keeps twelve runs.
$(ECO_ALLOC_DIR)/design.json: design.json $(ECO_ALLOC_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=retire_alloc"); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(ECO_ALLOC_DIR)/src $@

# The function checks of the chip's database, whose RTL is the retire patch's, with
# the allocating-traffic cases in the bench.
function-alloc: $(ECO_ALLOC_DIR)/design.json $(ECO_ALLOC_SOURCES) $(KIT_VIEWS)
	signoff run $(ECO_SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench,coverage --out $(BUILD)/signoff/function_alloc
