# Keflavik-DPD sign-off configuration of the 1228.8 MHz grade (core_clk at 813.80 ps), which judges the
# same layout as the 1062.5 MHz grade
include = ["signoff/keflavik_dpd_1228.limits.toml", "signoff/keflavik_dpd.common.toml"]
# The design file with core_clk at 0.8138 ns, which make writes from design.json
# (scripts/design_config.py)
design = "$build/keflavik_dpd_1228.design.json"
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
vars = { CORE_CLK_PERIOD_PS = "813.80" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
