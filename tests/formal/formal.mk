# MUTANT PROOFS
# A miter per surviving mutant of the general draw, and a run per harness on a mutant
# that the bench catches, with SymbiYosys. Outside CI: each proof may take up to its
# limit, four side by side. The summary is $(FORMAL_DIR)/summary.txt; the run record
# runs/r10_mutant_proofs.rst says what each result means.
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS ?= 4
FORMAL_LIMIT ?= 3600

.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/formal/mutant_proofs.py --out $(FORMAL_DIR) -j $(FORMAL_JOBS) --timeout $(FORMAL_LIMIT)
