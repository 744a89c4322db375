==============================
Keflavik-DPD integration notes
==============================

``keflavik_dpd`` is one hardened block of 243.0 x 164.16 um with its own
supply grid up to M7. You place it with its lane pins toward the receive
converter's PHY, its carrier inputs toward the channelizer and its outputs
toward the transmit framer. The ports, budgets and registers are given in the
Keflavik-DPD interface.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Clock
     - Source
     - Notes
   * - ``core_clk``
     - radio clock synthesizer
     - 1.0625 GHz, also clocks the carrier streams
   * - ``lane_clk0`` to ``lane_clk3``
     - PHY, one recovered clock per lane
     - 245.76 MHz ±100 ppm, forwarded with the lane words
   * - ``cfg_clk``
     - host controller
     - 125 MHz, also clocks the register port

The clocks need no phase or frequency relation to one another. The block
generates no clock. In shift mode you drive all six clock pins at 100 MHz.

Resets
======

Each domain has its own active-low reset, and you can assert and release them
in any order. Hold each reset low for at least three cycles of its clock with
the clock running. The core reset also clears the lane receivers' write
pointers, so keep every lane clock running for at least three of its cycles
while ``core_rst_n`` is low. If the PHY starts its recovered clocks only at
lock, reset the core again once they run. A typical power-up sequence is:

#. Hold every reset low while the clocks start.
#. Release ``core_rst_n`` and ``cfg_rst_n``. The banks initialize within about
   130 core cycles.
#. Release ``lane_rst_nK`` once the PHY has locked lane K. The lanes align at
   the next common marker.

A core reset also holds every lane receiver and restarts alignment, so you
need not reset the lanes with it. When the PHY retrains a lane, reset that lane
alone or write COMMAND lane_restart. The carriers pass through unchanged
during any lane reset. Keep ``test_mode`` low in functional mode, because it
bypasses every reset synchronizer.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Neighbour
   * - West
     - ``lane_clk0`` to ``3``, ``lane_rst_n0`` to ``3``, ``lane0_`` to
       ``lane3_`` data, valid and marker, lane 0 at the top
     - receive converter's PHY
   * - North
     - ``s_axis_c0`` to ``c3`` tdata, tvalid, tready
     - channelizer
   * - East
     - ``m_axis_c0`` to ``c3`` tdata, tvalid, tready
     - transmit framer
   * - South
     - ``reg_`` port, ``core_clk``, ``core_rst_n``, ``cfg_clk``,
       ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - host controller, clock and test logic

The exact pin positions and layers are in the block's LEF. The lane budgets
count from the lane clock pin, so route each lane clock alongside its data
with matched delay up to the pins. The carrier and register budgets count from
the block's mean clock arrival, so the top's clock tree must arrive at
``core_clk`` and ``cfg_clk`` balanced with the launching and capturing flops
outside.

The channelizer must present the four samples of a set within 3 core cycles of
each other to keep the latency limit. The PHY must keep the lane skew and the
marker rules of the interface (section Lanes), and you program MARKER_PHASE and
LOOP_DELAY to match its marker timing and the loop's delay.

Routing reservation and supplies
================================

The block routes on M1 to M7 and leaves M8 and above to the top. One third of
the M7 tracks is kept free for the top's vertical buses. The free tracks form
20 bands of 64 tracks (4.1 um) at a pitch of 192 tracks (12.3 um), counted
from the block's west edge, and the block has no shape in them. The block's
LEF gives their positions. You can route vertical M7 wires through every band
across the block.

The block's supply pins are its VDD and VSS straps on M7 between the bands,
which you feed from the top's M8 grid (section Power connection).

Power connection
================

The block's supply pins are M7 straps 0.544 um wide, one VDD and one VSS strap
in each free span between the bands. Coordinates are counted from the block's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 10 48 32

   * - Net
     - Straps
     - Centre lines, x (um)
     - Extent, y (um)
   * - VDD
     - 19
     - 10.240 + 12.288·k, k = 0 to 18
     - 2.151 to 162.117
   * - VSS
     - 20
     - 6.144 + 12.288·k, k = 0 to 19
     - 2.151 to 162.009

Feed every strap from the top's M8 grid, with a via array at each crossing of
an M8 strap with an M7 strap of the same net. The block's drop limit of 2.5%
of the supply, 15.75 mV per rail at SS, counts from these crossings, so the
drop in the top's grid above them adds to it. Sign-off's analysis of the block
assumes the M8 grid below, and holds each crossing at the supply over a square
of the M7 strap's width (152 crossings on VDD and 160 on VSS).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Assumed
   * - Straps
     - horizontal, in pairs of one VDD and one VSS strap
   * - Width
     - 1.0 um each, 1.0 um apart, centres 2.0 um apart
   * - Pitch of the pairs
     - 20 um at most over the block
   * - VDD centre lines
     - y = 11.08 + 20·k um, k = 0 to 7
   * - VSS centre lines
     - y = 13.08 + 20·k um, k = 0 to 7

The pairs stand symmetrically about the block's centre line (y = 82.08 um).
The M7 straps reach about 10 um, half a pitch, beyond the outer pairs, and an
end of half a pitch drops as much as a whole span between two pairs.

The pitch is what the block's budget leaves for M7. For the cells alone an even
spread would allow 40 um, as follows; the register files set 20 um. With every M7 strap held
at the supply along its whole length, the grid below M7 drops 9.76 mV at SS
(run 8), which leaves 6.0 mV of the 15.75 mV. The block draws 160.6 mA per
rail at SS (101.2 mW at 0.63 V). Spread evenly over the core's height H of
159.84 um, this current runs along the 19 M7 straps and the 34 M5 straps of a
rail that span the core's height, in parallel 0.0289 ohm per um of height (the
kit's 0.401 and 0.463 ohm per square). A span P between two pairs then drops
I·r·P²/(8·H), and 6.0 mV allows P = 40.7 um. At 40 um the span drops 5.8 mV.

The width sets the vias and the top's own drop along M8, not the block's. A
crossing of a 1.0 um strap holds 7 by 13 V7 cuts at their 0.078 um pitch, 0.09
ohm in all at 8.2 ohm a cut, which drops 0.2 mV at the 2.1 mA that a VDD
crossing carries on average.

The even spread does not hold at the two register files. Each draws 18.8 mA
at SS from a column 8.4 um wide that only two M7 straps of each net serve.
On run 7's layout at SS, sign-off measured at the register files, with M8
pairs every 40, 30 and 20 um, 22.8, 19.6 and 14.9 mV on VDD and 19.2, 16.0
and 11.7 mV on VSS (run 8). The M7 share thus falls from 13.0 to 5.1 mV, and
20 um is the widest of these pitches that keeps both rails within 15.75 mV.
The block therefore needs M8 pairs at most 20 um apart, at least over the two
macro rows (y below 40 um and above 120 um); the analysis assumes them over
the whole block. The figure of the final layout is in the README.

Views
=====

``make views`` writes the block's views for the top into ``build/views`` from
the routed layout:

=============================== ===============================================
File                            Contents
=============================== ===============================================
``keflavik_dpd.gds``            Layout, with the cells and macros merged
``keflavik_dpd.lef``            Abstract with pins and obstructions, the 20 M7
                                bands left open
``keflavik_dpd_ss.lib``,        Timing models at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``keflavik_dpd.spef``           Parasitics of the routed block, for every corner
``keflavik_dpd.v``,             Netlist without and with supply pins
``keflavik_dpd.pg.v``
``keflavik_dpd.func.sdc``,      Constraints of the functional and shift modes
``keflavik_dpd.shift.sdc``
=============================== ===============================================

Each timing model is written in a session that holds only its own corner's
libraries, because with several corners loaded the fast model takes the slow
corner's minimum periods. The models are written from the functional SDC
without its ``set_driving_cell`` line, so that no input driver's delay is
counted into their arcs; your top's own drivers then apply. The kit's
extraction rules hold one process model, so one SPEF serves all corners.
The models leave out the SDC's ``-to`` and ``-through`` exceptions, so their
checks can be tighter than the block's own sign-off.

The mode SDCs set port budgets from the mean clock arrival at the block's
registers, through procedures of the sign-off command's SDC helper
(``sdc.tcl``), which they source. You need that helper, or procedures of the
same names, to read them.

Macros
======

The block contains eight SRAM macros of the kit (four ``fakeram_256x64``, two
``fakeregfile_128x64`` and two ``fakeram7_256x32``). The kit provides only a
typical view of each, at 0.7 V, so every timing figure of the block that
involves a macro path carries a 10% derate and is an estimate at SS and FF.
The macros are internal and place no requirement on the top beyond the
supply.

Scan
====

The block has 21 chains, each within one clock domain: ``scan_in[15:0]`` and
``scan_out[15:0]`` for 16 ``core_clk`` chains of about 1,130 flops,
``[19:16]`` for ``lane_clk0`` to ``lane_clk3`` and ``[20]`` for ``cfg_clk``.
In the ``shift`` mode you hold ``scan_en`` and ``test_mode`` high and run every
clock at 100 MHz. ``test_mode`` makes the reset ports reach the flops directly,
so your test logic controls the resets during scan. In the ``func`` mode both
are held low. The chains exist only in the netlist delivered after placement.

Bring-up
========

After the core reset the block passes every carrier unchanged, because its
active coefficients are zero. To bring up the loop, you:

#. Read ID and check the version and TAPS.
#. Poll STATUS until bank_ready0 and bank_ready1 are set.
#. Program TERM_GAIN, XTERM and NCO_FREQ for the carrier plan.
#. Program MARKER_LOG2 and MARKER_PHASE for the PHY's marker timing,
   LOOP_DELAY for each lane, and RES_ROT for each carrier from a measurement of
   the loop gain (for example by capturing the residual with a known
   coefficient set).
#. Program LMS_CFG (step sizes and automatic swap interval) and IRQ_MASK.
#. Write COMMAND lane_restart if the marker settings changed after the lanes
   aligned, and wait for STATUS aligned.
#. Load a starting set into the standby page through the bank window if you
   have one, write COMMAND swap and wait for STATUS swap_done.
#. Set lms_enable0 and lms_enable1 in CTRL.

From then on the engines adapt the standby page, and a swap makes it active.
With a nonzero swap_sweeps the swaps are automatic. Otherwise you write COMMAND
swap when you want the adapted set on the air, and SWEEP_COUNT tells you how
far adaptation has gone. A lane_lost or slip interrupt means the LMS froze.
The block realigns and resumes by itself, and you only need to clear the
sticky bits.
