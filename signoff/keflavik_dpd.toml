# Keflavik-DPD sign-off configuration of the 1062.5 MHz grade (core_clk at 941.18 ps)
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

# Release 1.0's footprint, which the chip's top was built around: its outline and pins, written from a
# rebuild of commit 5ecf353 by make footprint
[frozen]
start = "signoff/keflavik_dpd.footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes; the functional constraints take core_clk's period in ps from CORE_CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "941.18" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
