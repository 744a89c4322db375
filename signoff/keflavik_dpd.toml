# Keflavik-DPD sign-off configuration
include = ["signoff/keflavik_dpd.limits.toml", "signoff/keflavik_dpd.common.toml"]
design = "design.json"
patience = 3

# Build folder, which -D build=FOLDER points elsewhere
[vars]
build = "build"

[files]
synth = "$build/synth/keflavik_dpd.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"
