# CHECKS OUTSIDE SIGN-OFF
CHECKS_DIR := $(BUILD)/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v)
CELL_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Specify blocks are off, so the cells act in zero delay and no timing check sets a notifier.
CHECK_SIM = poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads 1 --build-threads 2 \
    $(CELL_MODELS) $(SRAM_MODELS)

# LATEST FLOW OUTPUTS
# The netlist and DEF of the highest stage written, from placement on, where chains are stitched.
CHECK_NETLIST ?= $(lastword $(sort $(wildcard $(FLOW_DIR)/[3-9]_*.v)))
CHECK_DEF ?= $(lastword $(sort $(wildcard $(FLOW_DIR)/[3-9]_*.def)))
XCHECK_NETLIST ?= $(CHECK_NETLIST)
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_LOG ?= $(FLOW_DIR)/3_place.log

.PHONY: checks checks-negative
checks: xcheck-rtl xcheck-netlist scan-check hold-area
checks-negative: xcheck-negative scan-negative hold-area-negative
	@echo "checks-negative: every check failed on its broken input"

# FOUR-STATE RESET
XCHECK_BENCH := tests/xcheck/fcrx_xcheck_tb.sv
XCHECK_BAD := $(CHECKS_DIR)/xcheck/broken

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-negative
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(CHECK_SIM) -Irtl --top fcrx_xcheck_tb $(DESIGN_FILES) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck/rtl.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/xcheck/rtl.log; exit 1; }
	@grep -E "^XCHECK [0-9]+ core" $(CHECKS_DIR)/xcheck/rtl.log
	@grep "^XCHECK PASS" $(CHECKS_DIR)/xcheck/rtl.log

XCHECK_LOG = $(CHECKS_DIR)/xcheck/$(basename $(notdir $(XCHECK_NETLIST))).log
xcheck-netlist:
	@test -f "$(XCHECK_NETLIST)" || { echo "xcheck: no netlist '$(XCHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(CHECK_SIM) --top fcrx_xcheck_tb $(XCHECK_NETLIST) $(XCHECK_BENCH) > $(XCHECK_LOG) 2>&1 \
	    || { tail -20 $(XCHECK_LOG); exit 1; }
	@grep -E "^XCHECK [0-9]+ core" $(XCHECK_LOG)
	@grep "^XCHECK PASS" $(XCHECK_LOG)

# The copy of the RTL loses the reset of reg_error, which must show as unknown.
xcheck-negative:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp --parents $(DESIGN_FILES) $(XCHECK_BAD)
	patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_reg_error_reset.patch
	! $(CHECK_SIM) -I$(XCHECK_BAD)/rtl --top fcrx_xcheck_tb $(addprefix $(XCHECK_BAD)/,$(DESIGN_FILES)) $(XCHECK_BENCH) \
	    > $(CHECKS_DIR)/xcheck/broken.log 2>&1
	grep -q "XCHECK FAIL" $(CHECKS_DIR)/xcheck/broken.log
	@grep -m1 "reg_error is" $(CHECKS_DIR)/xcheck/broken.log
	@grep -E "^XCHECK [0-9]+ core" $(CHECKS_DIR)/xcheck/broken.log
	@echo "xcheck-negative: failed as expected"

# SCAN SHIFT
SCAN_BENCH := tests/xcheck/fcrx_scan_tb.sv

.PHONY: scan-check scan-negative
scan-check:
	@test -f "$(SCAN_NETLIST)" || { echo "scan: no netlist '$(SCAN_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_lengths.py $(SCAN_LOG) > $(CHECKS_DIR)/scan/lengths.args
	$(CHECK_SIM) --top fcrx_scan_tb $(SCAN_NETLIST) $(SCAN_BENCH) $$(cat $(CHECKS_DIR)/scan/lengths.args) \
	    > $(CHECKS_DIR)/scan/shift.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/shift.log; exit 1; }
	@grep "^SCAN chain" $(CHECKS_DIR)/scan/shift.log
	@grep "^SCAN PASS" $(CHECKS_DIR)/scan/shift.log

# A copy of the netlist with the scan inputs of two flops swapped must fail.
scan-negative:
	@test -f "$(SCAN_NETLIST)" || { echo "scan: no netlist '$(SCAN_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_lengths.py $(SCAN_LOG) > $(CHECKS_DIR)/scan/lengths.args
	python3 scripts/scan_swap.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/swapped.v
	! $(CHECK_SIM) --top fcrx_scan_tb $(CHECKS_DIR)/scan/swapped.v $(SCAN_BENCH) $$(cat $(CHECKS_DIR)/scan/lengths.args) \
	    > $(CHECKS_DIR)/scan/swapped.log 2>&1
	grep -q "SCAN FAIL" $(CHECKS_DIR)/scan/swapped.log
	@grep -E "^SCAN chain .* [1-9][0-9]* mismatches" $(CHECKS_DIR)/scan/swapped.log
	@echo "scan-negative: failed as expected"

# HOLD CELL AREA
# The requirement is 8% of the cell area. Release 1.1 holds both databases to 2%.
HOLD_AREA_LIMIT ?= 2.0
.PHONY: hold-area hold-area-negative
hold-area:
	@test -f "$(CHECK_DEF)" || { echo "hold area: no DEF '$(CHECK_DEF)'"; exit 1; }
	python3 scripts/check_hold_area.py --limit $(HOLD_AREA_LIMIT) $(CHECK_DEF)

hold-area-negative:
	@mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_hold_area.py tests/cases/hold_area_bad.def > $(CHECKS_DIR)/hold_area_bad.log 2>&1
	@grep "hold area: FAIL" $(CHECKS_DIR)/hold_area_bad.log
	@echo "hold-area-negative: failed as expected"
