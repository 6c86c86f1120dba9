include = "signoff/fcrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/eco/fcrx_eco.def"
gds = "build/eco/fcrx_eco.gds"

# FROZEN DESIGN
# Only buffer and inverter sizes and hold buffers may change. Resized cells move when
# they grow, so placement is not kept.
[frozen]
start = "build/flow/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# UPDATED KIT VIEWS
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# MODES AND MACROS
[[mode]]
name = "func"
sdc = ["constraints/fcrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CROSSINGS AND SCAN
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mac_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight to the flops, and the tester holds them still while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"
