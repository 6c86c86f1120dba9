include = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml", "signoff/fcrx_crossings.toml"]
design = "build/fcrx_lp/design.json"

[vars]
flow = "build/fcrx_lp/flow"
final = "build/fcrx_lp/spare/fcrx_eco_spare"

[files]
synth = "$flow/1_synth.v"
def = "$final.def"
gds = "$final.gds"

# ALLOCATING OVERLOAD
# As for the chip's database, whose bench runs the revision keeps.
[[goal]]
figure = "bench_alloc_frame_interval_cycles"
max = 2.0

# DROP-IN
# The revision takes the place of the chip's database, so its ports, pin shapes, pin
# order and outline must be those that every chip database has kept since the frozen
# layout.
[frozen]
start = "build/flow/6_final.def"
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
