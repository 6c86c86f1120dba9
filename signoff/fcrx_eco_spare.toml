include = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml", "signoff/fcrx_crossings_13.toml"]
design = "build/eco_alloc/design.json"

# ALLOCATING OVERLOAD
# Header-only FCP_CMNDs of new keys on both ports with no gap must keep the fabric at
# one frame every two cycles, as the locked goal holds data frames.
[[goal]]
figure = "bench_alloc_frame_interval_cycles"
max = 2.0

# The spare cells change no logic, so the netlist is compared with the resynthesized
# netlist of the retire patch, whose logic the database carries.
[files]
synth = "build/eco_retire/synth/1_synth.v"
def = "build/eco_spare/fcrx_eco_spare.def"
gds = "build/eco_spare/fcrx_eco_spare.gds"

# FROZEN DESIGN
# Spare cells and their tie cells take sites that fill held and change no logic, so the
# retire ECO database's logic and placement are kept with the spares excepted.
[frozen]
start = "build/eco_retire/fcrx_eco_retire.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new, unloaded and tied, and go only into sites that fill held"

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
