# Keflavik-DPD sign-off configuration
include = "signoff/keflavik_dpd.limits.toml"
design = "design.json"
patience = 3

# Build folder, which -D build=FOLDER points elsewhere
[vars]
build = "build"

[files]
synth = "$build/synth/keflavik_dpd.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray", "u_lane_rx*.read_gray"]
reason = "elastic buffer Gray pointers: one bit changes per step, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.overflow_toggle"]
reason = "a lane buffer overflow crosses to the core as a toggle level"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cfg_request", "u_bridge.core_ack", "u_bridge.core_busy", "u_bridge.core_up"]
reason = "four-phase handshake levels of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "the interrupt level into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.g_entry[*].word"]
to = ["u_lane_rx*.head_data", "u_lane_rx*.head_marker"]
reason = "elastic buffer words, read only at entries behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_write"]
reason = "request words held by the cfg side, sampled after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
to = ["u_bridge.reg_rdata"]
reason = "read data held by the core side, sampled after the synchronized acknowledge level"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "lane_rst_n*"]
reason = "each reset port clears the first two flops of its synchronizers at once and is released through them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["g_lane_reset[*].u_lane_reset.release_stage2"]
reason = "a lane's reset, taken from its asynchronously cleared stage and seen by the core through a two-flop synchronizer to flush the lanes"
