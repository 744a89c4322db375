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
    "_129146_", "_129869_", "_147283_", "_147284_", "_147611_", "_147612_", "_168416_", "_168417_",
    "u_lms0.host_waiting$_SDFFE_PP0P_", "u_lms1.host_waiting$_SDFFE_PP0P_",
    "u_lms0.command_waiting$_SDFFE_PP0P_", "u_lms1.command_waiting$_SDFFE_PP0P_",
]
reason = "the change removes the eight gates that only the old cones of host_pending and swap_commanded used, and adds the two waiting registers of each band, which hang on the clock net of the register whose new cone reads them"

# Size of the change: the 103 cells of the copied cones (four registers among them) and the eight
# gates of the old cones; no placed cell moves or changes size. Each copied cell drives a new net,
# and the leaves, the moved data pins and the removed gates touch 87 existing nets.
[[goal]]
figure = "cells_added"
max = 103

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
