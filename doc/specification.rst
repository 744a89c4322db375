===========================
Keflavik-DPD specification
===========================

Keflavik-DPD is the passive-intermodulation (PIM) avoidance predistortion
engine of a multi-band FDD radio unit. It adds anti-phase intermodulation
terms to four transmit carriers, so that the products that land in the uplink
are nulled at the antenna. An LMS loop adapts the terms from the uplink
residual, which the receive converter's PHY sends on four lanes. The design is
one flat block, ``keflavik_dpd``, in ASAP7 at 1.0625 GHz, with eight SRAM
macros, four asynchronous lane clocks, a register clock and about 50,000 placed
cells. Its ports, timing budgets and registers are given in the Keflavik-DPD
interface, which you need alongside this document.

Data flow
=========

Band 0 holds carriers 0 and 1, and band 1 carriers 2 and 3. Lane K carries the
residual on carrier K's grid, so lanes 0 and 1 serve band 0 and lanes 2 and 3
serve band 1. The residual is sampled at 122.88 MS/s, half the transmit rate,
locked to the transmit sample clock.

The core works in slots of four core cycles, and each slot takes one sample of
every carrier (a set). For carrier K and its sample x = x_K[n]:

#. The basis builder forms b0 = \|x\|²·x and b1 = \|x\|⁴·x.
#. The crossband mixer forms two cross terms per carrier, b2 and b3. Each is
   NCO[n]·x_a[n]²·conj(x_c[n]), where the source carriers a and c and the
   NCO frequency word belong to the term. There are eight terms and eight
   NCOs, and an NCO advances once per slot, so its phase follows the sample
   count.
#. Every term is scaled by a programmable shift, rounded and saturated to
   16-bit I and Q.
#. The injector of carrier K computes y[n] = sat(x[n] + Σ_b Σ_t
   c[K,b,t]·b_b[n−t]) for b = 0 to 3 and t = 0 to TAPS−1.
#. The delay line of carrier K keeps {b1, b0} and {b3, b2} of the last 128
   samples.
#. The LMS engine of each band correlates the rotated residual with the
   delayed basis and updates the standby coefficient set, which a swap makes
   active.

TAPS is set in ``dpd_pkg`` (default 2) and accepts 2 to 4. It is fixed at the
first synthesis count, to the value whose placed size comes nearest 50,000
cells.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 40 12

   * - Unit
     - Instances
     - Clock
     - Contents
     - Real multipliers
   * - Lane receiver
     - ``u_lane_rx0`` to ``3``
     - ``lane_clkK``, ``core_clk``
     - 16 x 33-bit elastic buffer in flops, 5-bit Gray pointers
     - 0
   * - Deskew
     - ``u_deskew``
     - ``core_clk``
     - marker alignment, release, marker check, residual FIFOs
     - 0
   * - Residual capture
     - ``u_capture0``, ``1``
     - ``core_clk``
     - 256x32 single-port buffer
     - 0
   * - Slot sequencer
     - ``u_slot``
     - ``core_clk``
     - input FIFOs, slot start, transmit count
     - 0
   * - Basis builder
     - ``u_basis0`` to ``3``
     - ``core_clk``
     - shared over the slot
     - 2 each
   * - Crossband mixer
     - ``u_xmix``
     - ``core_clk``
     - four squares, eight products, eight NCO rotations, eight NCOs
     - 14 to 20
   * - Delay line
     - ``u_delay0`` to ``3``
     - ``core_clk``
     - 256x64 single-port macro and its sequencer
     - 0
   * - Injector
     - ``u_inject0`` to ``3``
     - ``core_clk``
     - 4·TAPS complex taps, active and shadow coefficients, basis history
     - 3·TAPS each
   * - LMS engine
     - ``u_lms0``, ``1``
     - ``core_clk``
     - rotation, correlator, accumulator, 128x64 1R1W bank, swap sequencer
     - 3 each
   * - Output FIFO
     - ``u_out0`` to ``3``
     - ``core_clk``
     - eight entries
     - 0
   * - Register bridge
     - ``u_bridge``
     - ``cfg_clk``, ``core_clk``
     - four-phase handshake, held address and data
     - 0
   * - Registers
     - ``u_regs``
     - ``core_clk``
     - configuration, status, bank and capture windows
     - 0

At TAPS = 3 this is about 64 to 70 real multipliers. A pipelined 16x16
multiplier is about 700 ASAP7 cells, which gives about 46,000 cells of
arithmetic and 14,000 of storage and control, roughly 60,000 synthesized cells
at TAPS = 3 and 52,000 at TAPS = 2. Placement adds about 15% (hold buffers at
some 670 macro inputs, the clock trees, shift-path hold buffers). About 15,500
flops are expected, the shadow taps included. If the placed count stays well
above 50,000 at TAPS = 2, the planned size is corrected, and the design is
neither padded nor cut.

Arithmetic
==========

The arithmetic is bit-exact, and the reference model implements exactly what
follows. Samples are complex with 16-bit signed I and Q, full scale 2^15. All
values are integers, and the functions used are:

::

   rnd(v, R) = v                          for R = 0
             = (v + 2^(R-1)) >> R         for R > 0, arithmetic (floor) shift
   sat16(v)  = v clamped to [-32768, 32767]
   sat32(v)  = v clamped to [-2^31, 2^31 - 1]

Rounding always comes before saturation.

Basis builder
-------------

For x = (xi, xq) of carrier k, with g0 and g1 from TERM_GAIN k,0 and k,1:

::

   m  = xi*xi + xq*xq                        unsigned, at most 2^31
   p  = (m + 2^14) >> 15                     unsigned 17 bits, at most 65536
   p2 = min((p*p + 2^14) >> 15, 2^17 - 1)    unsigned 17 bits
   b0 = (sat16(rnd(p*xi,  15 - g0)), sat16(rnd(p*xq,  15 - g0)))
   b1 = (sat16(rnd(p2*xi, 15 - g1)), sat16(rnd(p2*xq, 15 - g1)))

Crossband mixer
---------------

Term T = 2k + j (j = 0 or 1) is b2 of carrier k for j = 0 and b3 for j = 1.
Its sources are a = src_a and c = src_c of XTERM T, its frequency word is
NCO_FREQ T and its gain g is TERM_GAIN k,2+j.

::

   sq.re  = sat16(rnd(ai*ai - aq*aq, 15))
   sq.im  = sat16(rnd(2*ai*aq, 15))
   pc.re  = sat16(rnd(sq.re*ci + sq.im*cq, 15))
   pc.im  = sat16(rnd(sq.im*ci - sq.re*cq, 15))
   raw.re = nco.re*pc.re - nco.im*pc.im
   raw.im = nco.re*pc.im + nco.im*pc.re
   term   = (sat16(rnd(raw.re, 15 - g)), sat16(rnd(raw.im, 15 - g)))

Each term has a 32-bit phase accumulator, 0 after a core reset. The sample of
slot n uses phase_n, and after that slot phase_n+1 = phase_n + FREQ (mod 2^32),
with FREQ as registered at that slot start. The table index is
idx = phase[31:22], and

::

   nco.re = round(32767*cos(2*pi*(idx + 0.5)/1024))
   nco.im = round(32767*sin(2*pi*(idx + 0.5)/1024))

where round() rounds half away from zero. The table is a generated
SystemVerilog file, committed with its Python generator, and equals the
formula for all 1024 indices. A multiplier may use any exact formulation. The
complex products use three real multiplies with 17-bit pre-added operands.

Injector
--------

Coefficient c16[k][b][t] is the 16-bit complex value of carrier k, term b and
tap t. With basis_b[n−t] the injector's own history (zero after a core reset):

::

   acc  = sum over b = 0..3, t = 0..TAPS-1 of c16[k][b][t] * basis_b[n-t]
   y[n] = (sat16(xi + rnd(acc.re, 15)), sat16(xq + rnd(acc.im, 15)))

The products and the sum are exact. The active coefficients reset to zero, so
y[n] = x[n] until the first swap. The shadow coefficients take the words that a
swap streams, and all taps of a band move from shadow to active in one cycle at
the first slot start after the LMS engine's switch pulse.

LMS update
----------

A bank word is 64 bits, {Q c32 [63:32], I c32 [31:0]}, and the injector uses
c16 = sat16(rnd(c32, 16)) of each half. For carrier k with residual e and basis
term b of sample s, with rot = RES_ROT k and mu = MU of the band:

::

   e'.re  = sat16(rnd(rot.re*e.re - rot.im*e.im, 15))
   e'.im  = sat16(rnd(rot.re*e.im + rot.im*e.re, 15))
   g.re   = e'.re*b.re + e'.im*b.im
   g.im   = e'.im*b.re - e'.re*b.im
   upd    = rnd(g, mu)                      per component
   c32new = sat32(c32old - upd)             per component

RES_ROT k is programmed near conj(G)/\|G\|, where G is the loop gain from the
injector output to the residual, so that every update descends the residual
power at any loop phase. A loop phase of 180 degrees takes rot = (−32768, 0).

Pipelining rules
----------------

Every path on ``core_clk`` is pipelined for 941 ps at SS with 5% OCV, which is
about 12 to 14 gate levels between flops. A 16x17 multiplier takes two stages
(partial products and compression, then the final add). An adder wider than
about 24 bits followed by a saturation takes a stage of its own. The one
exception is the LMS accumulate, from the bank wrapper's read register through
the subtraction and saturation to the bank's write port, which is one cycle
and never pipelined. Its product and ``upd`` are ready before the bank read.

Slots, latency and throughput
=============================

Each carrier input has a two-entry FIFO, and its ``tready`` comes from a flop
that says the FIFO has room. A slot starts when all four input FIFOs hold a
sample, at least four cycles have passed since the last slot start, and every
output FIFO has a free entry reserved. Slot n takes sample n of every carrier,
where n is the 32-bit transmit count, 0 after a core reset and incremented per
slot. Each output FIFO holds eight samples and drives ``tdata`` and ``tvalid``
from flops.

One slot per four cycles gives 1062.5 MHz / 4 = 265.6 M sets/s against the
245.76 MS/s of each carrier, a margin of 8.1%. The workload run measures the
sustained rate as ``carrier_msps``.

Latency counts per carrier from its own input handshake, as the interface
defines it. The limit is 20 cycles. The budget below assumes the four
handshakes of a set fall in one cycle, and the three cycles left over are the
skew within a set that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Input FIFO and slot start
     - 2
   * - Square, product and NCO rotation (three two-stage multiplies)
     - 6
   * - Scaling, rounding, saturation
     - 1
   * - Mixer sharing across carriers (worst carrier)
     - 3
   * - Injector tap-0 products (two stages) and sum with the older taps,
       prepared earlier
     - 3
   * - Sum with the delayed carrier sample and saturation
     - 1
   * - Output FIFO to ``tvalid``
     - 1
   * - Total, worst carrier
     - 17

The self terms need only two chained multiplies after \|x\|², so they arrive
before the cross terms. Any unit that shares hardware over the slot takes the
latency of that sharing from the three spare cycles of the mixer row. The
workload run reports ``injection_latency_cycles`` per carrier, and the skew run
checks the limit with the allowed skew.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 14 12 28

   * - Macro
     - Count
     - Instances
     - Size (um)
     - Ports
     - Use
   * - ``fakeram_256x64``
     - 4
     - ``u_delay0`` to ``3``
     - 16.72 x 42.0
     - single port
     - two writes per slot, at most one LMS read per pair
   * - ``fakeregfile_128x64``
     - 2
     - ``u_lms0``, ``1``
     - 8.36 x 33.6
     - 1R1W
     - one LMS read and one write per cycle
   * - ``fakeram7_256x32``
     - 2
     - ``u_capture0``, ``1``
     - 8.36 x 42.0
     - single port
     - two capture writes per pair, host reads

The macro area is 4 x 702.2 + 2 x 280.9 + 2 x 351.1 = 4,073 um². The kit ships
only a typical view of each macro, at 0.7 V, so every timing figure that rests
on a macro (read access into the multiplier array and the accumulate, the
macros' setup and their 50 ps hold at every corner) carries a 10% derate and
is an estimate. The macros' pins are all on one edge, on M4. The kit's model
of the register file has the wrong ports, so the project keeps its own
simulation model with the LEF's ports (``rclk``, ``wclk``, ``ren_in``,
``wen_in``, ``raddr_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``,
``rdata_out``).

Wrappers
--------

Every macro sits behind a wrapper, ``dpd_sram_sp`` for the single-port macros
and ``dpd_sram_1r1w`` for the register file. The wrappers describe each memory
in the terms of "Synthesis memory cell parameters" (section MemoryParams) and
take their register options from "Two-clock RAM wrapper" (section Generics),
with the request, write, address, data and mask ports of the same document
(section Ports) on a single clock.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Property
     - ``dpd_sram_sp``
     - ``dpd_sram_1r1w``
   * - Ports (RD_PORTS, WR_PORTS)
     - one shared port
     - one read, one write, both on ``core_clk``
   * - Clock polarity and enable
     - rising edge, enabled by the request
     - rising edge, enabled by the request
   * - Read latency of the macro
     - one cycle, registered
     - one cycle, registered
   * - Read during write
     - never issued, since a cycle reads or writes
     - same address not defined (RD_TRANSPARENCY_MASK clear,
       RD_COLLISION_X_MASK set)
   * - Write mask
     - none, a write replaces the word
     - per bit, for host writes of one half
   * - Input register (``INPUT_PIPELINE``, after EnableInputPipeline)
     - on, one more cycle of read latency
     - none
   * - Output register (``OUTPUT_PIPELINE``, after EnableOutputPipeline)
     - on, one more cycle of read latency
     - on, the read register of the accumulate
   * - Read request to wrapper output
     - three cycles, with a valid flag
     - two cycles, with a valid flag

The wrapper's registers are placed in the macro's pin channel, so every macro
pin is driven by a flop or drives one, and the long routes into the
multipliers start from a flop. The register file has no input register,
because the accumulate must reach the bank's write pins in one cycle. The LMS
schedule never reads a bank word whose write is in flight, so the register
file's collision behaviour is never exercised.

Delay lines
-----------

Sample n of carrier k is stored at address {n[6:0], 0} as {b1, b0} (b0 in
[31:0]) and at {n[6:0], 1} as {b3, b2}, 128 samples deep, which is 521 ns of
history. The sequencer writes the two words of a sample in consecutive cycles,
self word first. An LMS read takes a cycle with no write and never falls
between the two writes of one sample. A slot has four cycles, two writes and
at most one read per pair, so the port is about 62% busy.

Coefficient banks
-----------------

A bank holds two pages of 64 words. The 7-bit address is {page,
carrier_in_band, term[1:0], tap[2:0]}, so words with tap TAPS or more exist and
are never used. One page is active and feeds the injectors. The other is the
standby page, which the engine updates and the host may write.

Capture buffers
---------------

A capture writes the two words of each released pair of its band (entries 2i
and 2i + 1 for pair i), 128 pairs in all. A host read is served in a cycle with
no capture write.

LMS engine
==========

Pairing
-------

Pairs arrive every 1062.5 MHz / 122.88 MHz = 8.65 core cycles on average. Each
pair carries e_lo (lane 2j) and e_hi (lane 2j + 1) of band j and its base
S_BASE + 2r. Residual r of lane k is paired with basis sample

::

   s = S_BASE + 2r - D_k - t          for tap t, D_k = LOOP_DELAY k

S_BASE is derived from the transmit count and MARKER_PHASE at the release, as
the interface gives it, so lane skew and clock offsets do not move the pairing.
A release that moves by one core cycle changes no pairing either.

Update schedule
---------------

The sweep position p runs from 0 to 2·TAPS − 1, one step per pair. It selects
the word w = p mod 2 (0 for {b1, b0}, 1 for {b3, b2}) and the tap t = p / 2.
For each pair the engine makes four updates in this order: carrier lo term 2w,
carrier lo term 2w + 1, carrier hi term 2w, carrier hi term 2w + 1. One
delay-line read per carrier serves its two updates. A sweep is 2·TAPS pairs,
which updates all 8·TAPS used words once, and SWEEP_COUNT counts sweeps.

A bank word is read in cycle 0, reaches the wrapper's read register in cycle 1
and is written in cycle 2. Updates go round-robin over 8·TAPS words, so a word
is read again only 16 or more updates later, and no read meets a write of the
same word in flight. The engine needs four bank cycles per pair, so it is busy
about 4 / 8.65 = 46% of the time.

Skipped updates
---------------

A basis sample s is used only if it is among the last 128 written since the
core reset:

::

   valid  iff  (W - 1 - s) mod 2^32 < min(128, W)

W is the number of samples whose two delay-line words have been written, taken
in the cycle of the delay-line read. When s is not valid, that carrier's two
updates of the pair are not written, and p still advances. Near either end of
the window the outcome therefore depends on the read's cycle within the slot.
In normal operation LOOP_DELAY keeps s well inside the window.

Freeze and re-latch
-------------------

While an engine is disabled (CTRL) or frozen, it pops its pairs and discards
them, and p holds until a swap sets it to 0. Both engines are frozen from a
loss of alignment, a lane reset or a lane restart until the next release, and
by a mismatch of the marker check until a match or a re-latch, as the
interface gives. A pair already started when the engine is disabled or frozen
completes.

Swap
----

A swap is requested by COMMAND swap, or it becomes due after SWAP_SWEEPS
completed sweeps since the last swap. SWAP_SWEEPS = 0 leaves swaps to the host,
and 1 counts as 2. A commanded swap starts at the next pair boundary once the
update pipeline is empty, whatever p is. An automatic swap starts at a sweep
boundary (p = 0) once the pipeline is empty. While the engine is disabled or
frozen, a pending swap of either kind starts once the pipeline is empty. No
swap therefore waits for a stopped link or a disabled engine to run again.

The engine flips its page select, then streams the 8·TAPS used words of the
new active page through the read port to the band's injectors (``coef_we``,
``coef_addr``, ``coef_data`` = c16 of the word) and through the write port into
the same address of the new standby page. It then pulses ``coef_switch`` and
sets STATUS swap_done. The broadcast is pipelined, since it is not on the
latency path. An injector whose switch still waits for a slot start drops it
when the first word of the next stream arrives, and that stream ends with its
own switch pulse. Two swaps in a row with the carriers stopped therefore never
leave the taps with words of both.

Every swap ends with p = 0 and restarts the count of sweeps for the automatic
swap. The interface gives what a swap in the middle of a sweep leaves in the
bank.

A swap takes about 8·TAPS + 3 cycles (19 at TAPS = 2, 35 at TAPS = 4), during
which 2.2 or 4.0 pairs arrive. With at least two sweeps (4·TAPS pairs) between
swaps and 8.65 − 4 = 4.65 spare cycles per pair, the backlog clears in
4·TAPS x 4.65 = 37 cycles at TAPS = 2 and 74 at TAPS = 4, more than the swap
takes. The eight-pair residual FIFO covers the peak.

Bank initialization and host access
-----------------------------------

After a core reset each engine writes zeros to all 128 words of its bank, which
takes 128 cycles, and then sets STATUS bank_ready. Pairs before that are
discarded. A host bank access waits for bank_ready, because an access served
earlier would read a word not yet cleared, and the clearing would overwrite a
write. After that, a host bank access is served while the engine is between
pairs with its update pipeline empty, so it waits at most one pair's
processing, and it is served before a pending swap starts. A disabled or
frozen engine is always between pairs, so an access never waits for the link.
The interface gives the outcome of every access that meets an update or a
swap.

Lanes and deskew
================

Each lane receiver writes every valid word, with its marker flag, into a 16 x
33-bit elastic buffer on its recovered clock. The 5-bit Gray write and read
pointers cross bit by bit through ``dpd_sync`` into the other domain. A word
that meets a full buffer is dropped and sets an overflow level, which crosses
to the core and means alignment is lost for that lane.

A lane reset alone only stops the lane's writes and keeps the write pointer.
Only a core reset, through the lane domain's own synchronizer of
``core_rst_n``, clears the write pointer and the overflow level, so the lane
clocks must run for at least three cycles during a core reset. The core side
sees each lane reset as a level of ``lane_rst_nK`` synchronized into
``core_clk``. In every cycle in which it sees any lane's reset, not only at its
edge, it holds all four lanes flushed (read pointer equal to the synchronized
write pointer) and the deskew in ALIGN.

The core side aligns, releases and checks the lanes as the interface gives.
Every lane carries the same word rate, locked to the transmit clock, so the
±100 ppm offsets only move the gaps and build no drift, and the pairing of
lane words never slips.

The marker check compares each marker's pop with the transmit count expected
from the release, and the interface gives its tolerance of 2 samples either
way. S_BASE + d0 is the transmit count of the release or of the last
re-latch, so the deskew holds the expected count in one register, loaded with
that count and advanced by 2P at every marker. The offsets and the
synchronizer move a pop by at most one lane cycle and one core cycle, about
1.25 transmit samples, so the permitted timing never trips the check. A wider
tolerance would only let longer transmit stalls pass unseen, and a stall
within the tolerance shifts the pairing until the next release or re-latch.

Sixteen entries cover the six words of skew with margin. While the last lane's
marker is on its way, the earliest lane holds:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Entries
   * - Marker word at the head
     - 1
   * - Lane-to-lane skew, six words
     - 6
   * - Write pointer into the core and release (three core cycles, 2.8 ns)
     - 1
   * - Read pointer back into the lane domain (three lane cycles, 12.2 ns)
     - 2
   * - Valid pacing, one word early
     - 1
   * - Total, of 16
     - 11

Skew beyond six words is not supported. Above 12 words it is reported as a
loss of alignment, by the drop count or by an overflow of the earliest lane.

The shortest marker period must be longer than the 16 entries plus the skew
(22 words) and longer than the 12-word wait limit plus the skew (18 words).
MARKER_LOG2 is therefore clamped to 5 to 12 when written, which gives P of 32
or more. When one lane has missed a marker, because a restart flushed it or its
source stalled, a lane that holds its marker then overflows or sees the wait
limit exceeded before the next marker of the first lane reaches its head. The
lanes are therefore never released one period apart.

The release waits for nothing but the synchronized pointers and markers, never
for a slot phase. The last marker's write pointer change is sampled by the
first stage of its synchronizer at the first or the second core edge after it
settles, so the release latency varies by at most one core cycle. The restart
run reports this as ``release_spread_cycles`` over twenty restarts with skew up
to six words and ±100 ppm offsets.

Each band has an eight-pair residual FIFO in ``u_deskew``, with entries {e_lo,
e_hi, S_BASE + 2r}. A loss of alignment empties it.

Protocol models
===============

Two Murphi models, which ``make model`` runs, check the ordering rules on which
the correctness of the data depends. Each is built at the smallest size at
which its cases can still collide, and both pass every property with the rules
below in place.

The lane alignment model holds two lanes, each with a PHY source, an elastic
buffer and an overflow flag, and the deskew's ALIGN and RUN states. Its sizes
are those of this specification divided by four: a buffer of 4 entries, a
shortest marker period of 8 words, a wait limit of 3 words and one word of
skew. At any time the lanes can be restarted, a lane can be held in reset, one
marker flag can be lost and one source can stall. The model checks that every
popped pair holds the same sample on both lanes unless words were lost, that
pairs of different samples stop within one marker period, that the core never
reads a lane whose write pointer was reset, and that the lanes can always
realign. It leaves out the third and fourth lanes, the clock rates and ppm
offsets (replaced by free interleaving), the Gray pointers and the
synchronizer latency, more than one fault between flushes, the pairing base
and the marker check against the transmit count, the residual FIFO, the
capture, the status bits, the interrupt, the core reset and changes of
MARKER_LOG2. It relies on two timing facts of the design. The overflow flag
crosses like a pointer bit, so the core sees it before the pointer of the next
word. The lane-side reset synchronizer keeps every lane reset low for at least
two lane clocks, so the core always sees it.

The coefficient bank model follows the engine of one band cycle by cycle, with
one carrier at TAPS = 1, two pages of one-bit words and the three-cycle update
pipeline. Host reads and writes, commanded swaps, pairs and slot starts arrive
in any order, and the link can go down for good. The model checks that no
update or host write is lost or applied twice, that a host read returns the
expected word, that no update reaches the active page, that a slot start after
a switch pulse takes every tap from the swap that pulsed, and that every host
access and commanded swap completes. It leaves out the second carrier, the
further taps, the data width, the half-word mask and the update arithmetic,
the bridge handshake, automatic swaps, the disabled and frozen states, the
skip rule, and the residual FIFO beyond one waiting pair.

The counterexamples gave the rules below. Every rule is part of the design,
and the bench run named in the table covers it.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Rule
     - Counterexample without the rule
     - Bench run
   * - The shortest marker period is longer than the buffer and than the wait
       limit, each plus the skew, so MARKER_LOG2 is clamped to 5 to 12.
     - With P = 16, a restart flushes the marker of one lane before another
       lane writes its own. The first lane then drops 10 to 15 words, which
       the wait limit lets through, and the release pairs samples one period
       apart. A lane that stalls for one period leaves the waiting lane full
       without an overflow. No later marker shows either offset.
     - test=restart
   * - The deskew holds all four lanes flushed in every cycle in which it sees
       any lane's reset.
     - With a flush at the edge of the reset only, another lane goes on
       writing its marker and later words. The reset lane returns with a later
       marker, and the release pairs the two.
     - test=resets
   * - A lane reset alone stops the writes and keeps the write pointer. Only a
       core reset, with the lane clocks running, clears it.
     - A pointer cleared by a lane reset jumps by more than one Gray step. The
       pointer and the reset level cross in separate synchronizers, so the
       core computes a false fill level one cycle before it sees the reset.
     - test=resets
   * - An injector drops a pending switch when the first word of a new stream
       arrives.
     - The carriers stop after a swap has pulsed its switch, and a second swap
       streams its first word. The next slot start takes a set that mixes the
       two swaps.
     - test=swap
   * - A host bank access waits for bank_ready after a core reset.
     - An access served during the bank initialization reads a word that is
       not yet cleared, and the clearing overwrites a write.
     - test=resets
   * - A commanded swap starts at the next pair boundary whatever p is. Only an
       automatic swap waits for p = 0.
     - A swap commanded at p = 1 never starts when the link goes down, because
       no further pair ends the sweep.
     - test=registers

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 16 20

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - ``core_clk``
     - radio clock synthesizer
     - 941.18 ps
     - 10 ns
     - 3% / 8 ps
   * - ``lane_clk0`` to ``3``
     - PHY, recovered
     - 4068.6 ps (245.76 MHz + 100 ppm)
     - 10 ns
     - 3% / 8 ps
   * - ``cfg_clk``
     - host controller
     - 8 ns
     - 10 ns
     - 3% / 8 ps

All six clocks are asynchronous to one another, and there are no generated
clocks. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and all six clocks run at 100 MHz.

Every domain has its own active-low reset (``core_rst_n``, ``lane_rst_n0`` to
``3``, ``cfg_rst_n``), asserted asynchronously and released through
``dpd_reset_sync``, two flops of its own clock. Only these flops have an
asynchronous reset. Every other flop has a synchronous reset or none, because
no ASAP7 scan flop has a reset pin. In ``test_mode`` the synchronizers pass the
port's reset straight through. ``s_axis_cK_tready``, ``m_axis_cK_tvalid`` and
``reg_ack`` come from flops ANDed with the synchronizer output of their domain,
so they fall as soon as the reset is asserted and no port accepts a transfer
while the logic behind it is in reset. The effect of each reset alone is given
in the interface.

The register bridge uses a four-phase level handshake. The cfg side forwards a
request level. The core side samples the held address and data once the
synchronized request is high, performs the access, raises its acknowledge
level and keeps a busy level high from accepting the request until it has seen
the request low and lowered its acknowledge. Both levels cross back through
``dpd_sync``, and so does a level of the core reset. After a cfg reset the cfg
side forwards no request until it sees busy and acknowledge both low. During a
core reset it completes an access in flight with ``reg_rdata`` = 0, and after
it the core side accepts a request only once it has seen the request low. An
access is therefore done at most once.

Floorplan
=========

The outline is rectangular at 1.5:1, sized so that the synthesized cells,
counted as scan flops where they will be swapped, and the macros fill 52% of
the core. The working estimate uses kit cell areas (SDFHx1 at 0.3645 um², other
cells about 0.09 um² on average) at TAPS = 2:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um²)
   * - 15,500 scan flops
     - 5,650
   * - 36,500 other cells
     - 3,285
   * - Macros
     - 4,073
   * - Total
     - 13,008
   * - Core at 52%
     - 25,015
   * - Core at 1.5:1 (194 x 129 um), rounded up to 200 x 133 um
     - 26,600

The outline is recomputed from the first synthesis count and fixed at RTL
freeze. The region table below is drawn to scale for the 200 x 133 um core,
with x from the west edge and y from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Lane receivers
     - 0 to 18
     - four bands of 33, RX0 at the top
     - elastic buffers and both clock sides, beside their pins
   * - Band 0 macro row
     - 22 to 95
     - 91 to 133, flush with the core edge
     - capture0, bank0, DL0, DL1 in facing pairs
   * - LMS and deskew
     - 22 to 95
     - 42 to 91
     - LMS0 above, deskew in the middle, LMS1 below
   * - Band 1 macro row
     - 22 to 95
     - 0 to 42, flush with the core edge
     - capture1, bank1, DL2, DL3 in facing pairs
   * - Basis and mixer
     - 95 to 145
     - full height
     - basis0 and 1 north, mixer and NCOs in the middle, basis2 and 3 south
   * - Registers and bridge
     - 95 to 145
     - 0 to 12
     - beside the ``reg_`` pins
   * - Injectors and output FIFOs
     - 145 to 200
     - halves
     - inject0, 1 and out0, 1 north, inject2, 3 and out2, 3 south

The macros stand with their 42-um pin edges upright (orientations N and FN
only), in pairs whose pin edges face each other across a channel of 6 to 8 um.
A row holds 2 x 8.36 + 2 x 16.72 = 50.2 um of macros and two channels, at most
66 um, which fits the 73 um of the region. Each channel holds the macros'
first registers and their hold buffers, three to five per input. The macros
sit flush with the core edge, because rows shorter than 14 um beside a macro
get no taps. Band 0 lives in the north half and band 1 in the south half, and
the mixer sits on the centre line because it reads all four carriers. The
carrier inputs enter the north edge east of the band 0 row, so the input
registers sit beside their pins, and the outputs leave the east edge beside
the output FIFOs. Floorplan, pin placement and grid scripts find every object
by query.

Power grid and routing
======================

Signals and supplies use M1 to M7 only. M7 runs vertically, and one third of
its tracks carries no shape of the block, so the top can route its buses
across. At the M7 pitch of 64 nm the reserved tracks form bands of 64 tracks
(4.1 um) at a pitch of 192 tracks (12.3 um), which leaves the block 128 tracks
(8.2 um) between bands and reserves exactly 64 / 192 = 1/3. The 200 um core
holds 16 such periods, and no point of the core is more than half a band
(2.0 um) from the block's own M7.

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M7
vertical straps between the bands, which are the block's supply pins. Every
macro gets M5 and M6 straps over its M4 supply pins, with multi-cut vias at the
via pitches that the kit's rules allow. A macro under a band is fed from M7 on
both sides through at most 2 um of M6, where a 31-um band would have dropped
about 12 mV on M6 alone.

Static IR drop is at most 2.5% of 0.7 V, 17.5 mV per rail, counted from the M7
supply pins. The analysis assumes 4 mW for each single-port macro and 6 mW for
each register file (36 mW of macros in all), and it is checked on the first
floorplan with the real band positions. LVT is the base threshold flavour, and
SLVT stays below 25% of the cells.

Clock trees
===========

The core tree is rooted at ``core_clk``, and the macros' clock pins hang on it
with the registers. Each lane tree stays inside its receiver region, and the
cfg tree serves only the cfg side of the bridge. The core and lane trees
keep skew within 80 ps and insertion delay within 350 ps at SS, 0.63 V, 100 C
with OCV. Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind
``dpd_clock_gate``, with their test enable on ``scan_en``.

The port budgets leave these margins, before the setup uncertainty of each
clock is taken off the period:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Margin inside the block
   * - North inputs, east ``tready``
     - 941 − 28 − 375 = 538 ps from the port to the first flop
   * - North ``tready``, east outputs
     - 941 − 28 − 425 = 488 ps for insertion delay, clock-to-Q and the route
   * - South
     - 8000 − 240 − 4000 = 3760 ps each way
   * - West, setup
     - 4069 − 122 − 1830 = 2117 ps plus the lane tree's insertion delay
   * - West, hold
     - 200 − 8 = 192 ps less the lane tree's insertion delay

Because the lane budgets count from the clock pin, a lane tree with more than
about 190 ps of insertion delay needs hold buffers on the lane inputs. The
short trees of the receiver regions keep that number small.

Scan
====

Chains are kept within one clock domain: 16 on ``core_clk``, one for each lane
clock and one for ``cfg_clk``, 21 in all, each with its own ``scan_in`` and
``scan_out`` bit. About 15,500 flops give core chains of about 830 flops, so one
load takes about 8.3 us at 100 MHz. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement. No chain ends on
the first stage of a synchronizer, and ``scan_en`` has its own buffer tree.

Crossings and timing exceptions
===============================

Every crossing of a single-bit level goes through ``dpd_sync`` (registers
``sync_stage1`` then ``sync_stage2``). Multi-bit crossings are Gray pointers,
each bit through ``dpd_sync``, or held words qualified by a synchronized level.
There are no clock groups and no multicycle paths. The exceptions are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Paths
     - Exception
     - Reason
   * - Gray pointer bit, source flop to ``sync_stage1``
     - ``set_max_delay -ignore_clock_latency`` 600 ps, ``set_false_path
       -hold``
     - The clocks are asynchronous, so only the delay and the bit spread
       matter. 600 ps with at most 150 ps spread, far below both periods,
       keeps a sampled pointer within one step of the true one. A hold check
       between unrelated clocks has no meaning.
   * - Other single-bit levels (bridge request, acknowledge and busy,
       overflow, lane and core reset levels, interrupt) to ``sync_stage1``
     - maximum delay of one period of the receiving clock, hold false
     - The level is held for at least two receiving cycles, and the bound
       keeps the synchronizer's resolution time.
   * - Elastic buffer words, lane flop to core read register
     - maximum delay of one core period, hold false
     - A word is read at least two core cycles after its pointer step reaches
       the first synchronizer stage, so a word that settles within one period
       is stable when read.
   * - Bridge held words (address, write data, read data)
     - maximum delay of one period of the receiving clock, hold false
     - The words are held from before the qualifying level rises until after
       it has been seen, two receiving cycles or more.
   * - Reset ports to the asynchronous pins of ``dpd_reset_sync``
     - false path
     - Assertion is asynchronous by design, and the release is retimed by the
       synchronizer's two flops.

The Gray pointer report gives each pointer's delay and bit spread at SS and FF.
