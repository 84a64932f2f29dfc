include = ["signoff/rpe.limits.toml", "signoff/rpe.common.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/rpe.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"

# the abstract is frozen at release 1.1: every pin keeps its shape, layer and place, and the die its size
[frozen]
start = "$build/release/4eea0a9/flow/6_final.def"
keep = ["pins", "outline"]
