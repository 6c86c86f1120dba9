SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD := build
CONFIG := signoff/fcrx.toml
JOBS ?= 8
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include flow/handoff.mk
include model/model.mk
include eco/eco.mk
include eco/retire.mk
include eco/alloc.mk
include eco/interface.mk
include eco/spare.mk
include flow/fcrx_fix.mk
include flow/fcrx_133.mk
include flow/fcrx_lp.mk
include eco/lowpower/trace.mk
include eco/park_133.mk
include eco/retire_wait.mk
include tests/formal/formal.mk
include tests/regs_reset/regs_reset.mk

# FUNCTION CHECKS
.PHONY: function
function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# CONTINUOUS INTEGRATION
# The function checks of the frozen RTL and of the chip database's RTL, with coverage, the
# frozen flow through global placement with its floorplan and scan check, and the chip
# database's flow through global placement, the early constraint check on its placed
# database and equivalence of its netlist. The chip database's floorplan check stays out,
# because its cells fill 55.6% of the frozen outline against the 53% that sized it. The
# 133 MHz grade adds its bench with the interface cases, its own park run and its overload
# case at seeds 1 to 6 with their broken copies, and the retire claim bound. The low-power
# revision adds its bench, its port traces against the chip database at seed 1 with the
# delayed copy that must differ, and its flow through global placement. The release 1.8
# checks add the write queue search and its trace replay, the cases on release 1.7 and
# the overload at 24 start phases with the two link queue trials that must miss.
.PHONY: ci floorplan-check early
ci: function function-fix function-grade park-133 retire-wait-133 eco-iface-bound place floorplan-check fix-early \
    fix-place-equivalence function-lp lp-trace-ci lp-trace-negative lp-place rate-bound rate-replay rate-before \
    rate-phases rate-deep link-before regs-reset-mutant

floorplan-check: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --settings flow/fcrx/setup.tcl

early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

# PICTURE FOR THE DOCUMENTS
doc/fcrx_layout.png: $(FLOW_DIR)/6_final.def flow/lib/picture.tcl
	DEF=$< PNG=$@ WIDTH=640 $(PICTURE) flow/lib/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1

# SIGN-OFF
# The frozen level, the chip database, the 133 MHz grade and the low-power revision from
# a clean checkout to GDS, then the command and the project's own checks. Run with -k to
# see every failure at once. The ECOs of releases 1.0 to 1.3 stay callable by their own
# targets.
.PHONY: signoff signoff-frozen
signoff: signoff-frozen fix-signoff grade-signoff lp-signoff

signoff-frozen: final gds
	signoff run $(CONFIG) -j $(JOBS) --out $(BUILD)/signoff/fcrx
	$(MAKE) checks hold-area

# HOLD CELLS BY ENDPOINT CLASS
# The hold cells of the final frozen and ECO layouts, charged to the endpoints that they
# serve. HOLD_CLASSES_MORE adds other layouts to the table as LABEL=DEF.
HOLD_CLASSES_DIR := $(BUILD)/hold_classes
HOLD_CLASSES_MORE ?=

.PHONY: hold-classes
hold-classes: $(FLOW_DIR)/6_final.def $(ECO_DIR)/fcrx_eco.def
	@mkdir -p $(HOLD_CLASSES_DIR)
	set -o pipefail; python3 scripts/hold_cells_by_class.py $(HOLD_CLASSES_MORE) frozen=$(FLOW_DIR)/6_final.def \
	    eco=$(ECO_DIR)/fcrx_eco.def --tsv $(HOLD_CLASSES_DIR) | tee $(HOLD_CLASSES_DIR)/classes.txt
