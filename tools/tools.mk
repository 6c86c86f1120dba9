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

# ECO RESYNTHESIS AND PROOF
# A functional ECO resynthesizes its patched sources with the frozen settings.
# Words: the output folder, then the sources in elaboration order.
define synthesize
	mkdir -p $(1)
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) > $(1)/1_synth.log 2>&1 \
	    || { tail -20 $(1)/1_synth.log; exit 1; }
endef

# Words: the stitched netlist, the synthesis stages, the work folder, then the sources.
define prove_scan_netlist
	rm -f $(3)/pass
	$(EQUIV_RUN) $(1) $(2) $(3) scan $(4)
	touch $(3)/pass
endef

include tools/checks.mk
