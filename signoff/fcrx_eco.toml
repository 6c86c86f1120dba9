include = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml", "signoff/fcrx_crossings_13.toml"]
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
