# Keflavik-DPD sign-off settings that the released layout and its changes share

# The modes are in each configuration's own file, since the functional mode's core_clk period differs
# between them.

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
# analysis assumes at y = 11.08 + 20k um (VDD) and 13.08 + 20k um (VSS)
sources.VDD = [
    ["M7", 10.24, 11.08], ["M7", 22.528, 11.08], ["M7", 34.816, 11.08], ["M7", 47.104, 11.08],
    ["M7", 59.392, 11.08], ["M7", 71.68, 11.08], ["M7", 83.968, 11.08], ["M7", 96.256, 11.08],
    ["M7", 108.544, 11.08], ["M7", 120.832, 11.08], ["M7", 133.12, 11.08], ["M7", 145.408, 11.08],
    ["M7", 157.696, 11.08], ["M7", 169.984, 11.08], ["M7", 182.272, 11.08], ["M7", 194.56, 11.08],
    ["M7", 206.848, 11.08], ["M7", 219.136, 11.08], ["M7", 231.424, 11.08], ["M7", 10.24, 31.08],
    ["M7", 22.528, 31.08], ["M7", 34.816, 31.08], ["M7", 47.104, 31.08], ["M7", 59.392, 31.08],
    ["M7", 71.68, 31.08], ["M7", 83.968, 31.08], ["M7", 96.256, 31.08], ["M7", 108.544, 31.08],
    ["M7", 120.832, 31.08], ["M7", 133.12, 31.08], ["M7", 145.408, 31.08], ["M7", 157.696, 31.08],
    ["M7", 169.984, 31.08], ["M7", 182.272, 31.08], ["M7", 194.56, 31.08], ["M7", 206.848, 31.08],
    ["M7", 219.136, 31.08], ["M7", 231.424, 31.08], ["M7", 10.24, 51.08], ["M7", 22.528, 51.08],
    ["M7", 34.816, 51.08], ["M7", 47.104, 51.08], ["M7", 59.392, 51.08], ["M7", 71.68, 51.08],
    ["M7", 83.968, 51.08], ["M7", 96.256, 51.08], ["M7", 108.544, 51.08], ["M7", 120.832, 51.08],
    ["M7", 133.12, 51.08], ["M7", 145.408, 51.08], ["M7", 157.696, 51.08], ["M7", 169.984, 51.08],
    ["M7", 182.272, 51.08], ["M7", 194.56, 51.08], ["M7", 206.848, 51.08], ["M7", 219.136, 51.08],
    ["M7", 231.424, 51.08], ["M7", 10.24, 71.08], ["M7", 22.528, 71.08], ["M7", 34.816, 71.08],
    ["M7", 47.104, 71.08], ["M7", 59.392, 71.08], ["M7", 71.68, 71.08], ["M7", 83.968, 71.08],
    ["M7", 96.256, 71.08], ["M7", 108.544, 71.08], ["M7", 120.832, 71.08], ["M7", 133.12, 71.08],
    ["M7", 145.408, 71.08], ["M7", 157.696, 71.08], ["M7", 169.984, 71.08], ["M7", 182.272, 71.08],
    ["M7", 194.56, 71.08], ["M7", 206.848, 71.08], ["M7", 219.136, 71.08], ["M7", 231.424, 71.08],
    ["M7", 10.24, 91.08], ["M7", 22.528, 91.08], ["M7", 34.816, 91.08], ["M7", 47.104, 91.08],
    ["M7", 59.392, 91.08], ["M7", 71.68, 91.08], ["M7", 83.968, 91.08], ["M7", 96.256, 91.08],
    ["M7", 108.544, 91.08], ["M7", 120.832, 91.08], ["M7", 133.12, 91.08], ["M7", 145.408, 91.08],
    ["M7", 157.696, 91.08], ["M7", 169.984, 91.08], ["M7", 182.272, 91.08], ["M7", 194.56, 91.08],
    ["M7", 206.848, 91.08], ["M7", 219.136, 91.08], ["M7", 231.424, 91.08], ["M7", 10.24, 111.08],
    ["M7", 22.528, 111.08], ["M7", 34.816, 111.08], ["M7", 47.104, 111.08], ["M7", 59.392, 111.08],
    ["M7", 71.68, 111.08], ["M7", 83.968, 111.08], ["M7", 96.256, 111.08], ["M7", 108.544, 111.08],
    ["M7", 120.832, 111.08], ["M7", 133.12, 111.08], ["M7", 145.408, 111.08], ["M7", 157.696, 111.08],
    ["M7", 169.984, 111.08], ["M7", 182.272, 111.08], ["M7", 194.56, 111.08], ["M7", 206.848, 111.08],
    ["M7", 219.136, 111.08], ["M7", 231.424, 111.08], ["M7", 10.24, 131.08], ["M7", 22.528, 131.08],
    ["M7", 34.816, 131.08], ["M7", 47.104, 131.08], ["M7", 59.392, 131.08], ["M7", 71.68, 131.08],
    ["M7", 83.968, 131.08], ["M7", 96.256, 131.08], ["M7", 108.544, 131.08], ["M7", 120.832, 131.08],
    ["M7", 133.12, 131.08], ["M7", 145.408, 131.08], ["M7", 157.696, 131.08], ["M7", 169.984, 131.08],
    ["M7", 182.272, 131.08], ["M7", 194.56, 131.08], ["M7", 206.848, 131.08], ["M7", 219.136, 131.08],
    ["M7", 231.424, 131.08], ["M7", 10.24, 151.08], ["M7", 22.528, 151.08], ["M7", 34.816, 151.08],
    ["M7", 47.104, 151.08], ["M7", 59.392, 151.08], ["M7", 71.68, 151.08], ["M7", 83.968, 151.08],
    ["M7", 96.256, 151.08], ["M7", 108.544, 151.08], ["M7", 120.832, 151.08], ["M7", 133.12, 151.08],
    ["M7", 145.408, 151.08], ["M7", 157.696, 151.08], ["M7", 169.984, 151.08], ["M7", 182.272, 151.08],
    ["M7", 194.56, 151.08], ["M7", 206.848, 151.08], ["M7", 219.136, 151.08], ["M7", 231.424, 151.08],
]
sources.VSS = [
    ["M7", 6.144, 13.08], ["M7", 18.432, 13.08], ["M7", 30.72, 13.08], ["M7", 43.008, 13.08],
    ["M7", 55.296, 13.08], ["M7", 67.584, 13.08], ["M7", 79.872, 13.08], ["M7", 92.16, 13.08],
    ["M7", 104.448, 13.08], ["M7", 116.736, 13.08], ["M7", 129.024, 13.08], ["M7", 141.312, 13.08],
    ["M7", 153.6, 13.08], ["M7", 165.888, 13.08], ["M7", 178.176, 13.08], ["M7", 190.464, 13.08],
    ["M7", 202.752, 13.08], ["M7", 215.04, 13.08], ["M7", 227.328, 13.08], ["M7", 239.616, 13.08],
    ["M7", 6.144, 33.08], ["M7", 18.432, 33.08], ["M7", 30.72, 33.08], ["M7", 43.008, 33.08],
    ["M7", 55.296, 33.08], ["M7", 67.584, 33.08], ["M7", 79.872, 33.08], ["M7", 92.16, 33.08],
    ["M7", 104.448, 33.08], ["M7", 116.736, 33.08], ["M7", 129.024, 33.08], ["M7", 141.312, 33.08],
    ["M7", 153.6, 33.08], ["M7", 165.888, 33.08], ["M7", 178.176, 33.08], ["M7", 190.464, 33.08],
    ["M7", 202.752, 33.08], ["M7", 215.04, 33.08], ["M7", 227.328, 33.08], ["M7", 239.616, 33.08],
    ["M7", 6.144, 53.08], ["M7", 18.432, 53.08], ["M7", 30.72, 53.08], ["M7", 43.008, 53.08],
    ["M7", 55.296, 53.08], ["M7", 67.584, 53.08], ["M7", 79.872, 53.08], ["M7", 92.16, 53.08],
    ["M7", 104.448, 53.08], ["M7", 116.736, 53.08], ["M7", 129.024, 53.08], ["M7", 141.312, 53.08],
    ["M7", 153.6, 53.08], ["M7", 165.888, 53.08], ["M7", 178.176, 53.08], ["M7", 190.464, 53.08],
    ["M7", 202.752, 53.08], ["M7", 215.04, 53.08], ["M7", 227.328, 53.08], ["M7", 239.616, 53.08],
    ["M7", 6.144, 73.08], ["M7", 18.432, 73.08], ["M7", 30.72, 73.08], ["M7", 43.008, 73.08],
    ["M7", 55.296, 73.08], ["M7", 67.584, 73.08], ["M7", 79.872, 73.08], ["M7", 92.16, 73.08],
    ["M7", 104.448, 73.08], ["M7", 116.736, 73.08], ["M7", 129.024, 73.08], ["M7", 141.312, 73.08],
    ["M7", 153.6, 73.08], ["M7", 165.888, 73.08], ["M7", 178.176, 73.08], ["M7", 190.464, 73.08],
    ["M7", 202.752, 73.08], ["M7", 215.04, 73.08], ["M7", 227.328, 73.08], ["M7", 239.616, 73.08],
    ["M7", 6.144, 93.08], ["M7", 18.432, 93.08], ["M7", 30.72, 93.08], ["M7", 43.008, 93.08],
    ["M7", 55.296, 93.08], ["M7", 67.584, 93.08], ["M7", 79.872, 93.08], ["M7", 92.16, 93.08],
    ["M7", 104.448, 93.08], ["M7", 116.736, 93.08], ["M7", 129.024, 93.08], ["M7", 141.312, 93.08],
    ["M7", 153.6, 93.08], ["M7", 165.888, 93.08], ["M7", 178.176, 93.08], ["M7", 190.464, 93.08],
    ["M7", 202.752, 93.08], ["M7", 215.04, 93.08], ["M7", 227.328, 93.08], ["M7", 239.616, 93.08],
    ["M7", 6.144, 113.08], ["M7", 18.432, 113.08], ["M7", 30.72, 113.08], ["M7", 43.008, 113.08],
    ["M7", 55.296, 113.08], ["M7", 67.584, 113.08], ["M7", 79.872, 113.08], ["M7", 92.16, 113.08],
    ["M7", 104.448, 113.08], ["M7", 116.736, 113.08], ["M7", 129.024, 113.08], ["M7", 141.312, 113.08],
    ["M7", 153.6, 113.08], ["M7", 165.888, 113.08], ["M7", 178.176, 113.08], ["M7", 190.464, 113.08],
    ["M7", 202.752, 113.08], ["M7", 215.04, 113.08], ["M7", 227.328, 113.08], ["M7", 239.616, 113.08],
    ["M7", 6.144, 133.08], ["M7", 18.432, 133.08], ["M7", 30.72, 133.08], ["M7", 43.008, 133.08],
    ["M7", 55.296, 133.08], ["M7", 67.584, 133.08], ["M7", 79.872, 133.08], ["M7", 92.16, 133.08],
    ["M7", 104.448, 133.08], ["M7", 116.736, 133.08], ["M7", 129.024, 133.08], ["M7", 141.312, 133.08],
    ["M7", 153.6, 133.08], ["M7", 165.888, 133.08], ["M7", 178.176, 133.08], ["M7", 190.464, 133.08],
    ["M7", 202.752, 133.08], ["M7", 215.04, 133.08], ["M7", 227.328, 133.08], ["M7", 239.616, 133.08],
    ["M7", 6.144, 153.08], ["M7", 18.432, 153.08], ["M7", 30.72, 153.08], ["M7", 43.008, 153.08],
    ["M7", 55.296, 153.08], ["M7", 67.584, 153.08], ["M7", 79.872, 153.08], ["M7", 92.16, 153.08],
    ["M7", 104.448, 153.08], ["M7", 116.736, 153.08], ["M7", 129.024, 153.08], ["M7", 141.312, 153.08],
    ["M7", 153.6, 153.08], ["M7", 165.888, 153.08], ["M7", 178.176, 153.08], ["M7", 190.464, 153.08],
    ["M7", 202.752, 153.08], ["M7", 215.04, 153.08], ["M7", 227.328, 153.08], ["M7", 239.616, 153.08],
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
from = ["g_lane_reset[*].u_lane_reset.release_stage2"]
reason = "a lane's reset, taken from its asynchronously cleared stage and seen by the core through a two-flop synchronizer to flush the lanes"
