# Keflavik-DPD sign-off configuration
include = "signoff/keflavik_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/keflavik_dpd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, so the chains exist only in the layout"

# Power
[power]
workload = "test=workload"

# Port drivers and loads, which the specification leaves to the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports in functional mode carry nothing, and the SDC gives them a nominal 100 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift-mode budgets: the functional figures of each edge, held in scan shift too
[[timing.port]]
name = "lane*_*"
modes = ["shift"]
input_ns = [0.20, 1.83]

[[timing.port]]
name = "s_axis_c*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axis_c*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
