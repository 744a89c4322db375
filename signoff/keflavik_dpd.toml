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

# Power and IR drop at SS, where the targets are given
[power]
workload = "test=workload"
corner = "SS"

# Feeds at the crossings of every M7 strap with the top's M8 straps of its net, which the
# analysis assumes at y = 21.08 + 40k um (VDD) and 23.08 + 40k um (VSS)
sources.VDD = [
    ["M7", 10.24, 21.08], ["M7", 22.528, 21.08], ["M7", 34.816, 21.08], ["M7", 47.104, 21.08],
    ["M7", 59.392, 21.08], ["M7", 71.68, 21.08], ["M7", 83.968, 21.08], ["M7", 96.256, 21.08],
    ["M7", 108.544, 21.08], ["M7", 120.832, 21.08], ["M7", 133.12, 21.08], ["M7", 145.408, 21.08],
    ["M7", 157.696, 21.08], ["M7", 169.984, 21.08], ["M7", 182.272, 21.08], ["M7", 194.56, 21.08],
    ["M7", 206.848, 21.08], ["M7", 219.136, 21.08], ["M7", 231.424, 21.08],
    ["M7", 10.24, 61.08], ["M7", 22.528, 61.08], ["M7", 34.816, 61.08], ["M7", 47.104, 61.08],
    ["M7", 59.392, 61.08], ["M7", 71.68, 61.08], ["M7", 83.968, 61.08], ["M7", 96.256, 61.08],
    ["M7", 108.544, 61.08], ["M7", 120.832, 61.08], ["M7", 133.12, 61.08], ["M7", 145.408, 61.08],
    ["M7", 157.696, 61.08], ["M7", 169.984, 61.08], ["M7", 182.272, 61.08], ["M7", 194.56, 61.08],
    ["M7", 206.848, 61.08], ["M7", 219.136, 61.08], ["M7", 231.424, 61.08],
    ["M7", 10.24, 101.08], ["M7", 22.528, 101.08], ["M7", 34.816, 101.08], ["M7", 47.104, 101.08],
    ["M7", 59.392, 101.08], ["M7", 71.68, 101.08], ["M7", 83.968, 101.08], ["M7", 96.256, 101.08],
    ["M7", 108.544, 101.08], ["M7", 120.832, 101.08], ["M7", 133.12, 101.08], ["M7", 145.408, 101.08],
    ["M7", 157.696, 101.08], ["M7", 169.984, 101.08], ["M7", 182.272, 101.08], ["M7", 194.56, 101.08],
    ["M7", 206.848, 101.08], ["M7", 219.136, 101.08], ["M7", 231.424, 101.08],
    ["M7", 10.24, 141.08], ["M7", 22.528, 141.08], ["M7", 34.816, 141.08], ["M7", 47.104, 141.08],
    ["M7", 59.392, 141.08], ["M7", 71.68, 141.08], ["M7", 83.968, 141.08], ["M7", 96.256, 141.08],
    ["M7", 108.544, 141.08], ["M7", 120.832, 141.08], ["M7", 133.12, 141.08], ["M7", 145.408, 141.08],
    ["M7", 157.696, 141.08], ["M7", 169.984, 141.08], ["M7", 182.272, 141.08], ["M7", 194.56, 141.08],
    ["M7", 206.848, 141.08], ["M7", 219.136, 141.08], ["M7", 231.424, 141.08],
]
sources.VSS = [
    ["M7", 6.144, 23.08], ["M7", 18.432, 23.08], ["M7", 30.72, 23.08], ["M7", 43.008, 23.08],
    ["M7", 55.296, 23.08], ["M7", 67.584, 23.08], ["M7", 79.872, 23.08], ["M7", 92.16, 23.08],
    ["M7", 104.448, 23.08], ["M7", 116.736, 23.08], ["M7", 129.024, 23.08], ["M7", 141.312, 23.08],
    ["M7", 153.6, 23.08], ["M7", 165.888, 23.08], ["M7", 178.176, 23.08], ["M7", 190.464, 23.08],
    ["M7", 202.752, 23.08], ["M7", 215.04, 23.08], ["M7", 227.328, 23.08], ["M7", 239.616, 23.08],
    ["M7", 6.144, 63.08], ["M7", 18.432, 63.08], ["M7", 30.72, 63.08], ["M7", 43.008, 63.08],
    ["M7", 55.296, 63.08], ["M7", 67.584, 63.08], ["M7", 79.872, 63.08], ["M7", 92.16, 63.08],
    ["M7", 104.448, 63.08], ["M7", 116.736, 63.08], ["M7", 129.024, 63.08], ["M7", 141.312, 63.08],
    ["M7", 153.6, 63.08], ["M7", 165.888, 63.08], ["M7", 178.176, 63.08], ["M7", 190.464, 63.08],
    ["M7", 202.752, 63.08], ["M7", 215.04, 63.08], ["M7", 227.328, 63.08], ["M7", 239.616, 63.08],
    ["M7", 6.144, 103.08], ["M7", 18.432, 103.08], ["M7", 30.72, 103.08], ["M7", 43.008, 103.08],
    ["M7", 55.296, 103.08], ["M7", 67.584, 103.08], ["M7", 79.872, 103.08], ["M7", 92.16, 103.08],
    ["M7", 104.448, 103.08], ["M7", 116.736, 103.08], ["M7", 129.024, 103.08], ["M7", 141.312, 103.08],
    ["M7", 153.6, 103.08], ["M7", 165.888, 103.08], ["M7", 178.176, 103.08], ["M7", 190.464, 103.08],
    ["M7", 202.752, 103.08], ["M7", 215.04, 103.08], ["M7", 227.328, 103.08], ["M7", 239.616, 103.08],
    ["M7", 6.144, 143.08], ["M7", 18.432, 143.08], ["M7", 30.72, 143.08], ["M7", 43.008, 143.08],
    ["M7", 55.296, 143.08], ["M7", 67.584, 143.08], ["M7", 79.872, 143.08], ["M7", 92.16, 143.08],
    ["M7", 104.448, 143.08], ["M7", 116.736, 143.08], ["M7", 129.024, 143.08], ["M7", 141.312, 143.08],
    ["M7", 153.6, 143.08], ["M7", 165.888, 143.08], ["M7", 178.176, 143.08], ["M7", 190.464, 143.08],
    ["M7", 202.752, 143.08], ["M7", 215.04, 143.08], ["M7", 227.328, 143.08], ["M7", 239.616, 143.08],
]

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
from = ["g_lane_reset[*].u_lane_reset.hold_stage2"]
reason = "a lane's synchronized reset, seen by the core through a two-flop synchronizer to flush the lanes"
