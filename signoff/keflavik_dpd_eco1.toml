# Keflavik-DPD sign-off configuration of ECO 1, on the released layout
include = ["signoff/keflavik_dpd.limits.toml", "signoff/keflavik_dpd.common.toml"]
design = "$build/eco1/src/design.json"
patience = 3

# Build folder, which -D build=FOLDER points elsewhere
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/keflavik_dpd.v"
def = "$build/eco1/flow/final.def"
gds = "$build/eco1/flow/final.gds"

# What the change keeps of the released layout
[frozen]
start = "$build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_129146_", "_129869_", "_147283_", "_147284_",
    "u_lms0.host_waiting$_SDFFE_PP0P_", "u_lms1.host_waiting$_SDFFE_PP0P_",
]
reason = "the change removes the four gates that only the old cones of host_pending used, and adds the two host_waiting registers, which hang on the clock net of host_ack in their band"

# Size of the change
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
