include = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml", "signoff/fcrx_crossings_13.toml"]
design = "build/eco_retire/design.json"

[files]
synth = "build/eco_retire/synth/1_synth.v"
def = "build/eco_retire/fcrx_eco_retire.def"
gds = "build/eco_retire/fcrx_eco_retire.gds"

# FROZEN DESIGN
# The patch changes the logic of the late-kit database, and its cells are placed in the
# free sites of that layout, so logic and placement are not kept. Ports, pin shapes, pin
# order and the outline must stay those of the database that the chip floorplan holds.
[frozen]
start = "build/eco/fcrx_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
