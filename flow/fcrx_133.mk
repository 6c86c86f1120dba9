GRADE_DIR := $(BUILD)/fcrx_133
GRADE_CONFIG := signoff/fcrx_133.toml
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_SETTINGS := flow/fcrx_133/settings.tcl
GRADE_CONSTRAINTS := $(sort $(wildcard constraints/fcrx_133/*.sdc constraints/fcrx_133/*.tcl)) $(CONSTRAINTS)
GRADE_RTL_PATCHES := eco/retire/rtl.patch
GRADE_PATCHES := $(GRADE_RTL_PATCHES) eco/retire/bench.patch eco/alloc/bench.patch
GRADE_SOURCES := $(addprefix $(GRADE_DIR)/src/,$(DESIGN_FILES))
GRADE_TEST := retire_alloc

.PHONY: grade-source grade-synth grade-place grade-cts grade-route grade-final function-grade
grade-source: $(GRADE_SOURCES) $(GRADE_DIR)/design.json

# CONTENT STAMPS
$(GRADE_DIR)/src.stamp: $(GRADE_PATCHES) $(DESIGN_FILES) $(ECO_RETIRE_BENCH) FORCE
	$(content_stamp)

# PATCHED SOURCES
# The release 1.3 RTL, with the bench cases of every later patch.
$(GRADE_SOURCES) &: $(GRADE_DIR)/src.stamp
	rm -rf $(GRADE_DIR)/src
	mkdir -p $(GRADE_DIR)/src
	cp --parents $(DESIGN_FILES) $(ECO_RETIRE_BENCH) $(GRADE_DIR)/src
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_DIR)/src < $$patch || exit 1; done

$(GRADE_DIR)/design.json: design.json $(GRADE_DIR)/src.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); source = sys.argv[2]; bench = design["bench"]; \
	    design["files"] = [source + "/" + path for path in design["files"]]; \
	    bench["files"] = [source + "/" + path for path in bench["files"]]; \
	    bench["inc"] = [source + "/" + path for path in bench["inc"]]; \
	    bench["plusargs"].append("+test=$(GRADE_TEST)"); \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    design.json $(GRADE_DIR)/src $@

# FLOW
# The grade runs the block's own flow in a folder of its own, with its constraints and
# the updated kit views named by its settings file.
GRADE_MAKE = FLOW_SETTINGS=$(GRADE_SETTINGS) KIT_UPDATE_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    SYNTH_SDC=constraints/fcrx_133/fcrx_func.sdc SYNTH_LIBERTY_DIR=$(abspath $(KIT_UPDATE_DIR)) \
    $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW_DIR) DESIGN_FILES="$(GRADE_SOURCES)" \
    CONSTRAINTS="$(GRADE_CONSTRAINTS)" FLOW_INPUTS="$(GRADE_SETTINGS) $(KIT_VIEWS)"

grade-synth grade-place grade-cts grade-route grade-final: grade-%: $(GRADE_SOURCES) $(KIT_VIEWS)
	$(GRADE_MAKE) $*
