==========================
Keflavik-DPD interface
==========================

The block ``keflavik_dpd`` takes four transmit carriers on its north edge and
returns them on its east edge with anti-phase intermodulation terms added. The
uplink residual of each carrier arrives on one of four lanes at the west edge,
and a host programs and observes the block through the register port on the
south edge. The values of the output samples follow the Keflavik-DPD
specification, section Arithmetic.

Ports
=====

There is no combinational path from any input port to any output port.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 12 7 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.0625 GHz (941.18 ps)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - Register port clock, 125 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - Register port reset, active low
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - west
     - Recovered lane clocks, 245.76 MHz ±100 ppm, asynchronous to each
       other and to the other clocks
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - asynchronous
     - west
     - Lane resets, active low
   * - ``laneK_data``
     - in
     - 32
     - ``lane_clkK``
     - west
     - Residual word of carrier K, {Q[31:16], I[15:0]}
   * - ``laneK_valid``
     - in
     - 1
     - ``lane_clkK``
     - west
     - Word valid
   * - ``laneK_marker``
     - in
     - 1
     - ``lane_clkK``
     - west
     - Flags a valid word as the alignment marker
   * - ``s_axis_cK_tdata``
     - in
     - 32
     - ``core_clk``
     - north
     - Input sample of carrier K, {Q[31:16], I[15:0]}
   * - ``s_axis_cK_tvalid``
     - in
     - 1
     - ``core_clk``
     - north
     -
   * - ``s_axis_cK_tready``
     - out
     - 1
     - ``core_clk``
     - north
     - From a flop, forced low while the core is in reset
   * - ``m_axis_cK_tdata``
     - out
     - 32
     - ``core_clk``
     - east
     - Output sample of carrier K, from flops
   * - ``m_axis_cK_tvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - From a flop, forced low while the core is in reset
   * - ``m_axis_cK_tready``
     - in
     - 1
     - ``core_clk``
     - east
     -
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Request level
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - Word address, one address per 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Acknowledge level, from a flop, forced low while the register port is
       in reset
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - Read data, from flops, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Interrupt level
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Makes every reset synchronizer pass its reset port straight to the port gates
   * - ``scan_in``
     - in
     - 21
     -
     - south
     - One bit per chain: [15:0] ``core_clk`` chains, [19:16]
       ``lane_clk0`` to ``lane_clk3``, [20] ``cfg_clk``
   * - ``scan_out``
     - out
     - 21
     -
     - south
     - Chain outputs in the order of ``scan_in``

K is 0 to 3 throughout. In functional mode ``scan_en`` and ``test_mode`` are
held low. In the RTL ``scan_out`` is tied low, and it carries the chains only in
the netlist after the chains have been stitched.

Port timing
===========

Each figure is the delay of the logic outside the block, counted from the
rising edge of the port's clock. The minimum delay is zero where no minimum is
given.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``laneK_data``, ``laneK_valid``, ``laneK_marker``
     - ``lane_clkK``
     - 1.83 ns maximum, 0.20 ns minimum
     -
   * - ``s_axis_cK_tdata``, ``s_axis_cK_tvalid``
     - ``core_clk``
     - 375 ps
     -
   * - ``s_axis_cK_tready``
     - ``core_clk``
     -
     - 425 ps
   * - ``m_axis_cK_tdata``, ``m_axis_cK_tvalid``
     - ``core_clk``
     -
     - 425 ps
   * - ``m_axis_cK_tready``
     - ``core_clk``
     - 375 ps
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 4.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``cfg_clk``
     -
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` (shift mode only)
     - the chain's clock at 10 ns
     - 4.0 ns
     - 4.0 ns

The lane delays count from the arrival of ``lane_clkK`` at its pin, because the
PHY launches the words on the rising edge of the clock that it forwards with
them. The carrier and register delays count from the mean clock arrival at the
block's registers. The ready signals carry the figure of the other direction
of their edge. The resets are asynchronous, and ``scan_en`` and ``test_mode``
are static within a mode.

Carrier streams
===============

A sample is a complex value with 16-bit two's complement I and Q, packed as
{Q[31:16], I[15:0]}. Full scale (1.0) is 2^15. The streams use ``tdata``,
``tvalid`` and ``tready`` of AXI4-Stream only. A transfer takes place at a
rising edge of ``core_clk`` at which ``tvalid`` and ``tready`` are both high.
The block holds ``m_axis_cK_tvalid`` high and ``m_axis_cK_tdata`` stable until
the transfer, except at a core reset, which withdraws the offered sample.
``s_axis_cK_tready`` never depends on ``tvalid`` in the same cycle. Your source
must keep ``tvalid`` and ``tdata`` stable until the transfer, as AXI4-Stream
requires.

Sample n of the four carriers forms set n, and n counts from 0 after a core
reset. The four carriers advance together. The slot of set n starts when
sample n of every carrier has arrived, every output can take one more sample,
and at least four core cycles have passed since the previous slot start. Each
output stream carries its carrier's samples in input order, one output sample
per input sample. Each carrier has a two-sample input buffer, so one source can
run two samples ahead of the slowest before its ``tready`` falls. A sink that
holds ``tready`` low stops all four carriers once its eight-sample output buffer
is full.

The block takes at most one set per four core cycles, which is 265.6 M sets/s
against the 245.76 MS/s that each carrier needs.

Latency
-------

Let a sample of carrier K transfer into ``s_axis_cK`` at rising edge h, and let
o be the first rising edge after which ``m_axis_cK_tvalid`` is high with that
sample on ``m_axis_cK_tdata``. The injection latency of that sample is o − h
core cycles. It is measured with ``m_axis_cK_tready`` held high and with a
source that offers at most one set per four cycles.

The four transfers of a set may be skewed by at most 3 cycles (the last edge at
most 3 cycles after the first). Under that rule the latency is at most 20
cycles for every carrier. When the four transfers of every set fall on the same
edge, the latency is at most 17 cycles. A larger skew changes no sample value,
but the latency limit then does not apply.

Lanes
=====

Lane K carries the uplink residual of carrier K, packed as a carrier sample.
Lanes 0 and 1 serve band 0 (carriers 0 and 1), and lanes 2 and 3 serve band 1
(carriers 2 and 3). ``laneK_data``, ``laneK_valid`` and ``laneK_marker`` are
sampled at the rising edge of ``lane_clkK``, and ``laneK_marker`` is ignored
while ``laneK_valid`` is low.

Word rate and pacing
--------------------

Every lane carries 122.88 MS/s, locked to the transmit sample clock, which is
one residual word per two transmit samples. The lane clock has about two cycles
per word at any offset within ±100 ppm, and the PHY holds ``laneK_valid`` low
on the spare cycles. Valid may be high on consecutive cycles. The words of one
residual sample must reach the four lanes within six word periods (48.8 ns) of
each other. Because all lanes carry the same word rate, the clock offsets move
only the gaps and build up no drift between lanes.

Markers
-------

Every lane flags one valid word in every P as its marker, with
P = 2^MARKER_LOG2 (32 to 4096), so exactly P − 1 unflagged words lie between
two markers. All four lanes flag the same residual sample. The marker word is
an ordinary residual word, and its data is used.

The marker must flag the residual sample that the receiver took at a transmit
sample count M with M ≡ MARKER_PHASE (mod 2P). The rest of the loop's fixed
delay is programmed in LOOP_DELAY. You choose the two so that residual word r
after the marker (r = 0 for the marker itself) is the response to basis sample
S_BASE + 2r − D_K, where D_K is LOOP_DELAY K. The markers must reach the release
while TX_COUNT is at least M and below M + 2P.

Lane start after a reset
------------------------

Both resets reach lane K through synchronizers on ``lane_clkK`` (two flops
with asynchronous reset, then two plain flops). The write side stops at the
third rising edge of ``lane_clkK`` after ``lane_rst_nK`` or ``core_rst_n``
falls, so words sampled at the first two edges can still enter the buffer. None
of them is used: the core takes the lane reset from the first, asynchronously
cleared synchronizer stage and sees it within three ``core_clk`` cycles of the
fall, before such a word can reach the deskew, and from then on it empties all
four lane buffers (section Loss of alignment); a core reset clears both
pointers. The one exception is a word sampled at an edge that comes less than
one ``core_clk`` cycle after the fall, which, like a fall within the setup
window of an edge, may count as sampled before it. The
first word taken is the first valid word sampled at or after the fifth rising
edge of ``lane_clkK`` after the later of the two resets rises. Words before it
are ignored. A rise within the synchronizer's setup window of an edge may or
may not count that edge, so a PHY that must not lose a word starts sending at
the sixth edge.

A lane reset alone only stops the writes, and the lane keeps the write pointer
of its buffer. Only a core reset clears a lane's write pointer and overflow
flag. It does so on ``lane_clkK``, and the lane clocks must therefore run during
a core reset (section Resets).

Alignment and release
---------------------

After a core reset, a lane reset, a COMMAND lane restart or a loss of
alignment, the block aligns the lanes. Each lane drops words until a marker
reaches its head register, which stands in front of its 16-word buffer. When all four heads hold markers, all
four are released in the same core cycle (the release). At the release the
block sets STATUS aligned, latches the core cycle counter into RELEASE_CYCLE,
takes C = TX_COUNT and sets

   S_BASE = C − ((C − MARKER_PHASE) mod 2P)

which equals M under the marker rule. The release waits only for the
synchronized buffer pointers and markers. From the ``lane_clkK`` edge that
writes the last lane's marker, the release latency varies by at most one core
cycle over restarts. The core cycle counter is a free-running 32-bit count of
``core_clk`` cycles, 0 after a core reset, so only differences between
RELEASE_CYCLE values carry meaning for a testbench.

From the release on, one word is taken from every lane in the same core cycle
whenever all four buffers hold a word. Lanes 0 and 1 form a band 0 pair, and
lanes 2 and 3 a band 1 pair. Pair r (r = 0 for the markers) goes into the
band's eight-pair residual FIFO with its base S_BASE + 2r. A pair that meets a
full residual FIFO is dropped and sets STATUS res_overflow of its band. This
never happens in normal traffic. At TAPS = 2 host bank accesses and COMMAND
swaps at any rate do not cause it either, because each one waits until its
band's FIFO holds at most one pair, a limit that the Keflavik-DPD
specification (section Host access limit) derives for that configuration. At
TAPS = 3 and 4 a host bank access or COMMAND swap during adaptation can drop
pairs. In release 1.0 host bank accesses during adaptation could fill the
FIFO when they came faster than about one per 1,000 core cycles at the minimum
swap interval.

Loss of alignment
-----------------

Alignment is lost in any of these cases, which set the STATUS lane_lost bits
of the lanes named:

* a word meets a full elastic buffer (that lane). Behind a marker that waits
  in the head register, a lane holds 16 more words, and the 17th is lost,
* while aligning, one lane has held a marker at its head while another lane
  has dropped more than 12 words (every lane without a marker at its head),
* after the release, the words taken in one cycle do not carry a marker on
  exactly the four lanes, exactly P words after the previous markers (every
  lane whose marker flag differs from that rule).

The block then empties all four lane buffers and both residual FIFOs, raises
``reg_irq`` if IRQ_MASK allows, freezes both LMS engines and aligns again. A
COMMAND lane restart does the same without setting any sticky bit. A lane
reset does it in every core cycle in which the core sees the reset of any lane,
also without a sticky bit, so no lane is released before every lane has left
reset. STATUS aligned is low and STATUS frozen is high from the loss until the
next release.

Marker check
------------

The block checks every later marker against the transmit count. At the release
it keeps the offset d0 = C − S_BASE, which lies between 0 and 2P − 1. At marker
m after the release (m = 1, 2, ...) it takes C = TX_COUNT in the cycle that pops
the marker and compares it with the expected count

   E = S_BASE + 2Pm + d0

The marker matches when C − E, taken modulo 2^32 as a signed value, lies
between −2 and +2, and anything else is a mismatch. The lane clock offsets and
the synchronizers move a marker's pop by less than that, so lanes that keep the
timing of this interface never cause a mismatch.

A mismatch sets STATUS slip, freezes both LMS engines and discards the pair of
that marker. A match at the next marker ends the freeze. A mismatch at two
consecutive markers re-latches the pairing. S_BASE becomes C − d0 with the C of
the second marker, r and m restart at 0 with that marker, its pair is used as
pair 0, and the freeze ends. Every release clears the freeze and the count of
mismatches.

A transmit stall (a source or a sink holding up the carriers while the residual
keeps arriving) moves C − E by its length. A stall that the check detects
freezes the LMS for one marker period and then re-latches the pairing. Stalls
add up from the release or the last re-latch, so two stalls of 2 samples are
seen as one of 4.

A stall of 5 samples or more is always detected. One of 1 to 4 samples may or
may not be, depending on where the marker pops fall in the window, which is a
known limit of the check. A stall that is not detected leaves the pairing off
by that many samples until the next release or re-latch.

Register port
=============

The port uses a four-phase level handshake on ``cfg_clk``:

#. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` set,
   and hold all four until ``reg_ack`` is high.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write it carries no meaning.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack`` at the first ``cfg_clk`` edge that samples
   ``reg_req`` low. You raise the next request only after you have seen
   ``reg_ack`` low.

Every access is acknowledged, including one to an unmapped address. Unmapped
addresses read 0 and ignore writes. Bits not listed in the map read 0. At
TAPS = 2, while both clocks run and neither the core nor the register port is
in reset, every access is acknowledged within 32 ``cfg_clk`` cycles of
``reg_req`` rising, with one exception. This bound covers a bank access that
waits for the bank initialization after a core reset, for a running swap, for
one pair's updates or for room in the residual FIFO, and a capture read that
waits for a free cycle of the capture buffer.

The exception is a bank access of a band that adapts with an automatic swap
every three sweeps or fewer (LMS_CFG swap_sweeps of 1 to 3). Such an access
waits until the engine has made up the time of the previous access or COMMAND
swap. It is acknowledged within 205 ``cfg_clk`` cycles (1.64 us) at
swap_sweeps of 1 or 2 and within 36 at 3. The Keflavik-DPD specification
(section Host access wait) derives these bounds. Your driver's time-out must
allow them, and twice them (410 ``cfg_clk`` cycles at swap_sweeps of 1 or 2)
for the first access after a register port reset, which can wait for the
access that the reset interrupted. At TAPS = 3 and 4 the acknowledge bounds
are not derived, and a bank access or COMMAND swap during adaptation can drop
pairs (section Alignment and release). Release 1.0 acknowledged every access
within 32 ``cfg_clk`` cycles, and its faster bank accesses could drop pairs
instead.

The core performs the access between ``reg_req`` rising and ``reg_ack``
rising. A testbench that models a configuration change must therefore accept
it at any slot start, pair or release that falls within that window.

``reg_irq`` is the OR of the STATUS sticky bits masked by IRQ_MASK, synchronized
into ``cfg_clk``. It rises within three ``cfg_clk`` cycles of the event, and it
can stay high for up to three ``cfg_clk`` cycles after the acknowledge of the
write that clears the last enabled sticky bit.

Register map
============

Addresses are word addresses on ``reg_addr``. K is the carrier (0 to 3), T the
cross term (0 to 7, T = 2K + j, j = 0 or 1) and b the term of carrier K (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 22 9 11 20

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - [31:16]
     - identifier
     - RO
     - 0x4B44
     -
   * -
     -
     - [15:8]
     - version
     - RO
     - 0x01
     -
   * -
     -
     - [7:0]
     - taps
     - RO
     - TAPS
     - taps per term (2 to 4)
   * - 0x0001
     - CTRL
     - [0]
     - lms_enable0
     - RW
     - 0
     - band 0 LMS runs
   * -
     -
     - [1]
     - lms_enable1
     - RW
     - 0
     - band 1 LMS runs
   * - 0x0002
     - COMMAND
     - [0]
     - swap0
     - W1, reads 0
     - 0
     - swap band 0
   * -
     -
     - [1]
     - swap1
     - W1, reads 0
     - 0
     - swap band 1
   * -
     -
     - [2]
     - capture_arm0
     - W1, reads 0
     - 0
     - capture band 0
   * -
     -
     - [3]
     - capture_arm1
     - W1, reads 0
     - 0
     - capture band 1
   * -
     -
     - [4]
     - lane_restart
     - W1, reads 0
     - 0
     - realign all lanes
   * - 0x0003
     - STATUS
     - [3:0]
     - lane_lost
     - W1C
     - 0
     - alignment lost, one bit per lane
   * -
     -
     - [4]
     - res_overflow0
     - W1C
     - 0
     - band 0 pair dropped
   * -
     -
     - [5]
     - res_overflow1
     - W1C
     - 0
     - band 1 pair dropped
   * -
     -
     - [6]
     - capture_done0
     - W1C
     - 0
     - band 0 capture complete
   * -
     -
     - [7]
     - capture_done1
     - W1C
     - 0
     - band 1 capture complete
   * -
     -
     - [8]
     - swap_done0
     - W1C
     - 0
     - band 0 swap complete
   * -
     -
     - [9]
     - swap_done1
     - W1C
     - 0
     - band 1 swap complete
   * -
     -
     - [10]
     - slip
     - W1C
     - 0
     - marker check mismatch
   * -
     -
     - [16]
     - aligned
     - RO
     - 0
     - lanes released and in step
   * -
     -
     - [17]
     - frozen
     - RO
     - 1
     - LMS frozen by alignment or by the marker check
   * -
     -
     - [18]
     - bank_ready0
     - RO
     - 0
     - band 0 bank initialized
   * -
     -
     - [19]
     - bank_ready1
     - RO
     - 0
     - band 1 bank initialized
   * -
     -
     - [20]
     - active_page0
     - RO
     - 0
     - physical page in use by band 0
   * -
     -
     - [21]
     - active_page1
     - RO
     - 0
     - physical page in use by band 1
   * - 0x0004
     - IRQ_MASK
     - [10:0]
     - mask
     - RW
     - 0
     - bit i passes STATUS bit i to ``reg_irq``
   * - 0x0005
     - LMS_CFG
     - [4:0]
     - mu0
     - RW
     - 16
     - band 0 step shift (0 to 31)
   * -
     -
     - [12:8]
     - mu1
     - RW
     - 16
     - band 1 step shift
   * -
     -
     - [23:16]
     - swap_sweeps0
     - RW
     - 0
     - band 0 sweeps per automatic swap, 0 for host swaps only
   * -
     -
     - [31:24]
     - swap_sweeps1
     - RW
     - 0
     - band 1, as above
   * - 0x0006
     - MARKER_LOG2
     - [3:0]
     - log2 P
     - RW
     - 10
     - bits [3:0] of a write below 5 store 5 and above 12 store 12, the
       other bits are ignored, and a read returns the stored value
   * - 0x0007
     - MARKER_PHASE
     - [12:0]
     - phase
     - RW
     - 0
     - used modulo 2P
   * - 0x0008 + K
     - LOOP_DELAY K
     - [6:0]
     - D_K
     - RW
     - 0
     - loop delay in transmit samples
   * - 0x000C + K
     - RES_ROT K
     - [15:0]
     - re
     - RW
     - 0x7FFF
     - residual rotation, real part
   * -
     -
     - [31:16]
     - im
     - RW
     - 0
     - residual rotation, imaginary part
   * - 0x0010 + 4K + b
     - TERM_GAIN K,b
     - [3:0]
     - g
     - RW
     - 0
     - left shift of term b (0 to 15)
   * - 0x0020 + T
     - XTERM T
     - [1:0]
     - src_a
     - RW
     - see below
     - squared source carrier
   * -
     -
     - [5:4]
     - src_c
     - RW
     - see below
     - conjugated source carrier
   * - 0x0028 + T
     - NCO_FREQ T
     - [31:0]
     - freq
     - RW
     - 0
     - phase step per sample, 2^32 = one turn
   * - 0x0030
     - TX_COUNT
     - [31:0]
     - count
     - RO
     - 0
     - slots started since the core reset
   * - 0x0031
     - S_BASE
     - [31:0]
     - base
     - RO
     - 0
     - pairing base
   * - 0x0032
     - RELEASE_CYCLE
     - [31:0]
     - cycle
     - RO
     - 0
     - core cycle counter at the last release
   * - 0x0033
     - SWEEP_COUNT0
     - [31:0]
     - sweeps
     - RO
     - 0
     - band 0 sweeps since the core reset, wrapping
   * - 0x0034
     - SWEEP_COUNT1
     - [31:0]
     - sweeps
     - RO
     - 0
     - band 1, as above
   * - 0x1000 to 0x10FF
     - BANK0
     - [31:0]
     - coefficient half
     - RW
     - 0 after initialization
     - band 0 coefficient bank
   * - 0x1100 to 0x11FF
     - BANK1
     - [31:0]
     - coefficient half
     - RW
     - 0 after initialization
     - band 1 coefficient bank
   * - 0x2000 to 0x20FF
     - CAPTURE0
     - [31:0]
     - lane word
     - RO
     - not defined
     - lanes 0 and 1
   * - 0x2100 to 0x21FF
     - CAPTURE1
     - [31:0]
     - lane word
     - RO
     - not defined
     - lanes 2 and 3

ID reads 0x4B44_0102 at TAPS = 2. TERM_GAIN K,b sets g0 of b0 for b = 0, g1 of
b1 for b = 1, and the gain of cross term 2K (b2) or 2K + 1 (b3) for b = 2 or 3.
The XTERM reset values make term 2K the product of carrier K squared with its
band partner conjugated, and term 2K + 1 the reverse:

.. list-table::
   :header-rows: 1

   * - T
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - XTERM reset
     - 0x10
     - 0x01
     - 0x01
     - 0x10
     - 0x32
     - 0x23
     - 0x23
     - 0x32

A write of 1 to a COMMAND bit starts its action, and several bits may be set in
one write. A STATUS write clears the sticky bits written as 1 and leaves the
level bits alone. When an event sets a sticky bit in the same cycle as a write
clears it, the bit stays set.

RES_ROT K is programmed near conj(G)/\|G\|, where G is the loop gain from carrier
K's injector output to its residual. A loop phase of 180 degrees takes
re = 0x8000, im = 0.

Coefficient banks
-----------------

The offset within a bank window is {page[7], carrier_in_band[6], term[5:4],
tap[3:1], half[0]}. Half 0 is the 32-bit I coefficient and half 1 the 32-bit Q
coefficient of one 64-bit bank word. A write changes only its half. Logical
page 0 is the standby page, which the LMS engine updates, and it can be read and
written. Logical page 1 is the active page, whose rounded values drive the
injectors, and it can only be read. A write to it is acknowledged and ignored.
Words with a tap number of TAPS or more exist and can be accessed, but they are
never used.

Capture buffers
---------------

COMMAND capture_arm j captures the next 128 pairs of band j released by the
deskew, whether or not the LMS engine runs, and then sets STATUS capture_done j.
Entry 2i of CAPTURE0 holds word i of lane 0 and entry 2i + 1 word i of lane 1.
CAPTURE1 holds lanes 2 and 3 in the same way. The words are stored as received,
before the residual rotation. The buffers are not cleared by any reset, so
their contents are defined only after a capture has completed.

Resets
======

Every domain is reset on its own through its active-low port. The port gates
of ``tready``, ``tvalid`` and ``reg_ack`` follow the reset at once, and the
logic of the domain takes it through a synchronizer of its own clock, so it
enters and leaves reset a few edges later (two edges after the assertion and
four after the release). No port accepts a transfer while the logic behind it
is in reset. A reset must
be held for at least three cycles of its clock, with the clock running. A core
reset must also last at least three cycles of every lane clock, with the lane
clocks running, because it clears the write side of every lane.

Core reset alone
  ``s_axis_cK_tready`` and ``m_axis_cK_tvalid`` fall as ``core_rst_n`` falls,
  which withdraws any offered output sample. The input and output buffers,
  injector history, active coefficients, NCO phases, TX_COUNT and the core
  cycle counter return to zero, and every register returns to its reset value.
  Every lane write side is held in reset and its write pointer cleared, so the
  lanes align again afterwards.
  An armed capture is cancelled. After the reset both LMS engines write zeros
  to all 128 words of their banks and then set bank_ready. Until coefficients
  are swapped in, each output sample equals its input sample. The delay lines
  are not cleared, and no update uses an entry written before the reset.

Lane K reset alone
  Lane K ignores its words and keeps its write pointer. In every core cycle in
  which the core sees the reset, it empties all four lane buffers and restarts
  the alignment, as a COMMAND lane restart does once. The LMS stays frozen,
  and the lanes align again once lane K sends words after the reset. No sticky
  bit is set. The carriers, the registers and the other lanes' clock domains
  are not affected.

Register port reset alone
  ``reg_ack`` falls as ``cfg_rst_n`` falls. Every register in the core keeps its
  value. An access still running in the core completes there, and its result is
  discarded. After the reset the port forwards a new request only after the core
  has finished the old access, so an old access is never taken as the answer to
  a new one. ``reg_irq`` is not defined during the reset, is low after the
  third and fourth ``cfg_clk`` edges after ``cfg_rst_n`` rises, and follows the
  interrupt level again from the fifth.

Core reset with a register access in flight
  An access that the core had taken when it went down completes at the port
  with ``reg_ack`` high and ``reg_rdata`` 0 as soon as the port sees the core
  in reset, and it is not issued again. Whether such a write took effect before
  the reset is not defined, since the reset restores every register anyway. A
  read that the core had completed before the reset returns either the value
  read or 0. A request that the core had not taken, including one raised while
  the core is in reset or in the cycles before the port sees the reset, waits
  without an acknowledge: the port withdraws it and forwards it again once the
  core is up, and the core then performs it once, after its reset. The port
  learns that the core took an access through a synchronizer, so an access
  taken less than about two ``cfg_clk`` cycles before the reset can also end
  this way: it is then performed again after the reset, which has undone the
  first attempt. After its reset the core stays down for 64 ``core_clk`` cycles
  and then comes up once it has seen the forwarded request level low. A down
  level that long is seen by the port at any ``cfg_clk`` period up to 14 ns, so
  the port never takes a reset that ended before a request was forwarded for
  one that interrupts it.

Meeting requests
================

The table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host bank access and LMS updates
     - The access is admitted once its band's residual FIFO holds at most one
       pair, and the engine goes on with its pairs meanwhile. The access is
       then served while the engine is between pairs with its update pipeline
       empty. A read sees every update of earlier pairs and none of later
       ones. A host write to the standby page is kept, and later updates add
       to the written value. The I and Q halves are separate accesses, so an
       update can fall between them. To load a word or a set with no update
       in between, you clear the band's lms_enable first.
   * - Host bank access and a swap
     - An access that is not yet admitted holds no swap back, so a swap that
       falls due or an admitted COMMAND swap goes ahead. An access that is
       admitted when a swap becomes due is served first. An access that is
       admitted during a swap is served once the swap has completed. At a
       swap interval of two sweeps an access can wait through about 24 swaps,
       so swaps can fall between the I and Q halves of one word. A
       consistent read of either page needs the band's lms_enable cleared
       first.
   * - COMMAND swap and a full residual FIFO
     - The command is admitted once its band's residual FIFO holds at most
       one pair, and until then it waits in the engine. Commands that arrive
       while one waits are merged with it. An automatic swap is never held
       back. A command and a bank access that wait together are admitted in
       the same cycle, and the access is served first.
   * - Host bank access waiting for room, and a release, a lane restart, a
       lane reset or a loss of alignment
     - The restart, reset or loss empties the residual FIFO, so the access is
       admitted at once and served without waiting for the link. After a
       release the FIFO starts empty.
   * - Host bank access waiting for room, and a slip freeze
     - The pairs that entered the residual FIFO before the mismatching marker
       are processed as usual. The freeze discards the marker's pair and every
       later pair up to the next marker as they reach the head of the FIFO, so
       the FIFO empties and the access is admitted, at most 112 core cycles
       after the request for a read.
   * - Core reset or register port reset while a host bank access waits
     - A core reset ends the access as one that the core had taken in the
       meaning of section Resets, whether or not the engine had admitted it:
       ``reg_ack`` rises with ``reg_rdata`` 0, and a waiting write is not
       performed. A register port reset leaves the access waiting in the
       core. It completes there and its result is discarded, and the port
       forwards the next request only after it.
   * - Host bank access and bank initialization
     - The access waits until the band's bank_ready is set, at most about 128
       core cycles after the core reset.
   * - Host write to the active page
     - Acknowledged and ignored.
   * - Host read of a capture buffer during a capture
     - Served in a cycle with no capture write. It returns the buffer word at
       that time. For an entry being written in that pair, old or new data may
       be returned, and the order is free.
   * - COMMAND capture_arm j during a capture of band j
     - The capture starts again at entry 0 with the next released pair.
   * - Lane restart, lane reset or loss of alignment during a capture
     - The capture stays armed and starts again at entry 0 with pair 0 (the
       markers) of the next release. capture_done is set only for 128 consecutive
       pairs of one alignment. A pair released before the restart, reset or
       loss and written in its cycle still counts for the old alignment, so a
       capture whose 128th pair is written in that cycle completes.
   * - COMMAND lane_restart, a lane reset seen by the core, or a lost
       alignment in the cycle in which all four heads first hold markers, or
       in the cycle after it
     - The release is cancelled: no pair is taken, S_BASE and RELEASE_CYCLE
       keep their values, and STATUS aligned stays low (in the second case it
       is high for that one cycle). The lanes are emptied and alignment starts
       again. S_BASE and RELEASE_CYCLE are set together two cycles after the
       release, with the release's cycle count.
   * - Swap request (host or automatic) during a swap of the same band
     - The request is kept and starts one more swap as soon as the running
       swap has completed. Requests that arrive while one is kept are merged
       with it. Every swap, from either source, leaves the engine at the start
       of a sweep and restarts the count of sweeps for the automatic swap.
   * - COMMAND swap that is pending when an automatic swap starts, such as
       one admitted while the automatic swap is due and waits for the update
       pipeline to drain
     - The automatic swap serves the command. One swap runs and sets
       swap_done once. A command admitted in the cycle of the swap start or
       later is kept, as in the row above. Release 1.0 ran two swaps back to
       back.
   * - COMMAND swap in the middle of a sweep
     - The swap starts once the pair in progress has completed, whether the
       engine runs, is disabled or is frozen. The updates already made in that
       sweep stay in the new active set, SWEEP_COUNT does not count the
       unfinished sweep, and the next pair starts a new sweep.
   * - Automatic swap and a disabled or frozen engine
     - An automatic swap becomes due only at the end of a sweep, and a
       disabled or frozen engine completes no sweep. A swap that is already
       due when the engine is disabled or frozen starts once the pair in
       progress has completed.
   * - A second swap of a band before the next slot start
     - When a swap streams its words while the switch of the previous swap
       still waits for a slot start (with the carriers stopped), the injectors
       drop the waiting switch. The next slot start takes every tap from the
       later swap, so no sample is computed with taps of two swaps.
   * - TERM_GAIN, XTERM, NCO_FREQ written during traffic
     - The whole register takes effect at the next slot start. No set is
       computed with part of a register.
   * - LMS_CFG mu, RES_ROT, LOOP_DELAY, CTRL written during traffic
     - Takes effect at the next pair. A pair in progress completes with the old
       value.
   * - LMS_CFG swap_sweeps written during traffic
     - Compared when the next sweep ends. A write while the engine sits
       between two sweeps waits for the end of the following sweep.
   * - MARKER_LOG2, MARKER_PHASE written while aligned
     - Take effect at the next release. A COMMAND lane restart applies them
       without waiting for a loss of alignment.
   * - COMMAND lane_restart while aligning
     - The lanes are emptied and alignment starts again.
   * - STATUS write and an event on the same sticky bit
     - The bit stays set.
