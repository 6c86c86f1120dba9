ECO_SPARE_DIR := $(BUILD)/eco_spare
ECO_SPARE_CONFIG := signoff/fcrx_eco_spare.toml
ECO_SPARE_START ?= $(ECO_RETIRE_DIR)/fcrx_eco_retire.odb
ECO_SPARE_START_DEF = $(ECO_SPARE_START:.odb=.def)
ECO_SPARE_PLAN := $(ECO_SPARE_DIR)/spare_plan.tsv
ECO_SPARE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_SPARE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(ECO_SPARE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
ECO_SPARE_SCRIPTS := eco/spare/eco_spare.tcl eco/banned_cells.txt flow/fcrx/setup.tcl flow/fcrx/corners.tcl \
    flow/lib/stage.tcl $(CONSTRAINTS) $(FLOW_INPUTS)

.PHONY: eco-spare eco-spare-list eco-spare-picture eco-spare-checks eco-spare-signoff eco-spare-nets
eco-spare: $(ECO_SPARE_DIR)/fcrx_eco_spare.odb
eco-spare-list: $(ECO_SPARE_DIR)/spare_cells.csv
eco-spare-picture: $(ECO_SPARE_DIR)/fcrx_eco_spare.png

# CONTENT STAMPS
$(ECO_SPARE_DIR)/plan.stamp: eco/spare/plan.py $(ECO_SPARE_START_DEF) eco/banned_cells.txt $(ECO_SPARE_LEF) FORCE
	$(content_stamp)

$(ECO_SPARE_DIR)/start.stamp: $(ECO_SPARE_START) $(KIT_VIEWS) $(ECO_SPARE_SCRIPTS) FORCE
	$(content_stamp)

$(ECO_SPARE_DIR)/spares.stamp: $(ECO_SPARE_START) $(ECO_SPARE_PLAN) $(KIT_VIEWS) $(ECO_SPARE_SCRIPTS) FORCE
	$(content_stamp)

# CLUSTER PLAN
# The centres and sites come from the start's DEF, which the retire ECO writes with its
# database.
$(ECO_SPARE_PLAN): $(ECO_SPARE_DIR)/plan.stamp
	python3 eco/spare/plan.py --def $(ECO_SPARE_START_DEF) --lef $(ECO_SPARE_LEF) --banned eco/banned_cells.txt \
	    --out $@ > $(ECO_SPARE_DIR)/spare_plan.log || { cat $(ECO_SPARE_DIR)/spare_plan.log; rm -f $@; exit 1; }
	@cat $(ECO_SPARE_DIR)/spare_plan.log

# SPARE CELL STAGE
# Each step is a session of its own. The start's figures do not depend on the plan, and
# the finish reads the database that the spares step saved.
ECO_SPARE_ENV = ECO_START=$(ECO_SPARE_START) ECO_SPARE_PLAN=$(ECO_SPARE_PLAN) ECO_SPARE_DIR=$(ECO_SPARE_DIR) \
    KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) ECO_THREADS=$(ECO_THREADS)

define eco_spare_step
	$(ECO_SPARE_ENV) ECO_STEP=$(1) $(LAYOUT) -log $(ECO_SPARE_DIR)/$(2).log eco/spare/eco_spare.tcl > /dev/null \
	    || { tail -20 $(ECO_SPARE_DIR)/$(2).log; rm -f $@; exit 1; }
endef

$(ECO_SPARE_DIR)/start.dict: $(ECO_SPARE_DIR)/start.stamp
	$(call eco_spare_step,start,0_start)

$(ECO_SPARE_DIR)/1_spares.odb: $(ECO_SPARE_DIR)/spares.stamp
	$(call eco_spare_step,spares,1_spares)

$(ECO_SPARE_DIR)/fcrx_eco_spare.odb: $(ECO_SPARE_DIR)/1_spares.odb $(ECO_SPARE_DIR)/start.dict flow/lib/gds.py
	$(call eco_spare_step,finish,fcrx_eco_spare)
	@grep -E "^(clusters|cells|nets|router|reach|spare|design power|eco_spare:|gds:)" $(ECO_SPARE_DIR)/fcrx_eco_spare.log

$(ECO_SPARE_DIR)/fcrx_eco_spare.def $(ECO_SPARE_DIR)/fcrx_eco_spare.v $(ECO_SPARE_DIR)/fcrx_eco_spare.gds \
        $(ECO_SPARE_DIR)/fcrx_eco_spare.rpt $(ECO_SPARE_DIR)/removed_fill.txt: $(ECO_SPARE_DIR)/fcrx_eco_spare.odb

# SPARE CELL LIST AND PICTURE
$(ECO_SPARE_DIR)/spare_cells.csv $(ECO_SPARE_DIR)/spare_clusters.csv &: $(ECO_SPARE_DIR)/fcrx_eco_spare.def \
        eco/spare/spare_list.py
	python3 eco/spare/spare_list.py $< --cells $(ECO_SPARE_DIR)/spare_cells.csv \
	    --clusters $(ECO_SPARE_DIR)/spare_clusters.csv --lef $(ECO_SPARE_LEF)

$(ECO_SPARE_DIR)/fcrx_eco_spare.png: $(ECO_SPARE_DIR)/fcrx_eco_spare.def $(ECO_SPARE_DIR)/spare_clusters.csv \
        eco/spare/picture.py
	python3 eco/spare/picture.py $< $@ --clusters $(ECO_SPARE_DIR)/spare_clusters.csv --lef $(ECO_SPARE_LEF)

# CHECKS
# The chains are those that the retire ECO traced, since no spare joins a chain.
eco-spare-checks: $(ECO_SPARE_DIR)/fcrx_eco_spare.def $(ECO_SPARE_DIR)/fcrx_eco_spare.v eco-check-cases
	python3 scripts/check_banned_cells.py $(ECO_SPARE_DIR)/fcrx_eco_spare.def
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(ECO_SPARE_DIR)/fcrx_eco_spare.def
	$(MAKE) xcheck-netlist scan-check XCHECK_NETLIST=$(ECO_SPARE_DIR)/fcrx_eco_spare.v \
	    SCAN_NETLIST=$(ECO_SPARE_DIR)/fcrx_eco_spare.v SCAN_LOG=$(ECO_RETIRE_DIR)/fcrx_eco_retire.log

# REROUTED NETS
# Every net whose wiring differs from the start's, classed against the stage's own list.
eco-spare-nets: $(ECO_SPARE_DIR)/rerouted_nets.txt

$(ECO_SPARE_DIR)/rerouted_nets.txt: $(ECO_SPARE_START_DEF) $(ECO_SPARE_DIR)/fcrx_eco_spare.def eco/rerouted_nets.py
	python3 eco/rerouted_nets.py $(ECO_SPARE_START_DEF) $(ECO_SPARE_DIR)/fcrx_eco_spare.def \
	    --stage-nets $(ECO_SPARE_DIR)/changed_nets.txt --list $@ | tee $(ECO_SPARE_DIR)/rerouted_nets.log

# SIGN-OFF
# The chip takes this database. Its configuration runs the retire patch's RTL with the
# allocating-traffic cases in the bench.
eco-spare-signoff: eco-spare-checks $(ECO_ALLOC_DIR)/design.json $(ECO_ALLOC_SOURCES) $(ECO_SPARE_DIR)/fcrx_eco_spare.gds \
        $(ECO_RETIRE_SYNTH_DIR)/1_synth.v
	signoff run $(ECO_SPARE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fcrx_eco_spare
