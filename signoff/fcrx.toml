include = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml", "signoff/fcrx_crossings_13.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

