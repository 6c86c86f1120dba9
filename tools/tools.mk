# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# LAYOUT
LAYOUT := laypnr -no_init -no_splash -threads 8 -exit

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_RUN := tools/eqcheck/run.sh

.PHONY: equivalence equivalence-synth
equivalence: $(BUILD)/flow/eq_place/pass
equivalence-synth: $(BUILD)/flow/eq_synth/pass

$(BUILD)/flow/eq_synth/pass: $(BUILD)/flow/1_synth.v tools/eqcheck/job.yaml $(EQUIV_RUN)
	rm -f $@
	$(EQUIV_RUN) $< $(BUILD)/flow/1_synth_stages $(@D) plain $(DESIGN_FILES)
	touch $@

$(BUILD)/flow/eq_place/pass: $(BUILD)/flow/3_place.v tools/eqcheck/job.yaml $(EQUIV_RUN)
	rm -f $@
	$(EQUIV_RUN) $< $(BUILD)/flow/1_synth_stages $(@D) scan $(DESIGN_FILES)
	touch $@
include tools/checks.mk
