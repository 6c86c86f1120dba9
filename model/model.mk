# MURPHI MODELS
# Each model must pass, and each variant with a protection removed must fail.

MODEL_DIR := build/model
MODEL_RUMUR := rumur --deadlock-detection stuck --threads 2
MODEL_CC := gcc -O2 -mcx16
MODEL_PASS := migration pipeline
MODEL_FAIL := migration_flag migration_early_ack migration_stale_retire pipeline_no_forward

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)

$(MODEL_DIR):
	mkdir -p $@

# VARIANTS
$(MODEL_DIR)/migration.m $(MODEL_DIR)/pipeline.m: $(MODEL_DIR)/%.m: model/%.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/migration_flag.m: model/migration.m | $(MODEL_DIR)
	sed 's/^  MARKER_MASK: true;/  MARKER_MASK: false;/' $< > $@
	grep -q '^  MARKER_MASK: false;' $@

$(MODEL_DIR)/migration_early_ack.m: model/migration.m | $(MODEL_DIR)
	sed 's/^  ACK_GUARD: true;/  ACK_GUARD: false;/' $< > $@
	grep -q '^  ACK_GUARD: false;' $@

$(MODEL_DIR)/migration_stale_retire.m: model/migration.m | $(MODEL_DIR)
	sed 's/^  CANCEL_AUTO: true;/  CANCEL_AUTO: false;/' $< > $@
	grep -q '^  CANCEL_AUTO: false;' $@

$(MODEL_DIR)/pipeline_no_forward.m: model/pipeline.m | $(MODEL_DIR)
	sed 's/^  FORWARD: true;/  FORWARD: false;/' $< > $@
	grep -q '^  FORWARD: false;' $@

# VERIFIERS
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# RUNS
# A run over five minutes counts as a failure of the model, not of the design.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A3 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | tee $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	if timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1; then echo "$* passed but must fail"; exit 1; fi
	grep -q 'error(s) found' $(MODEL_DIR)/$*.log
	grep -A2 'error trace for the error' $(MODEL_DIR)/$*.log | tail -1 | tee $@
