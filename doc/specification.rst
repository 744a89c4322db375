===========================
Keflavik-DPD specification
===========================

Keflavik-DPD is the passive-intermodulation (PIM) avoidance predistortion
engine of a multi-band FDD radio unit. It adds anti-phase intermodulation terms
to four transmit carriers, so that the products that land in the uplink are
nulled at the antenna. An LMS loop adapts the terms from the uplink residual,
which the receive converter's PHY sends on four lanes. The design is one flat
block, ``keflavik_dpd``, in ASAP7, with eight SRAM macros, four asynchronous
lane clocks, a register clock and about 100,000 placed cells. One layout serves
two clock grades, with ``core_clk`` at 1.0625 GHz or at 1.2288 GHz (section
Clock grades). Its
ports, timing budgets and registers are given in the Keflavik-DPD interface,
which you need alongside this document.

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

TAPS is set in ``dpd_pkg`` and accepts 2 to 4. It is 2, which the first
synthesis count settled (see Size below).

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
     - 18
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

At TAPS = 2 this is 56 real multipliers, eight of them squarers.

Size
----

TAPS = 2, the smallest value accepted, was chosen at the first synthesis count.
The counts below come from the first synthesis and the first placement, both of
commit e427f5c.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Count at TAPS = 2
     - Estimate
     - Built
   * - Synthesized standard cells
     - 52,000
     - 94,892
   * - Placed standard cells, taps excluded
     - 60,000
     - 99,528
   * - Flops
     - 15,500
     - 20,339
   * - Clock gates
     -
     - 182
   * - Synthesized cell area (um²)
     -
     - 14,250

All flops but 20 have a scan twin. The 20 without are the reset synchronizer
flops, which keep their asynchronous reset. The placement holds 104,821
instances, of which 5,285 are tap cells and 8 are macros.

The estimate took a pipelined multiplier as about 700 cells. In this library,
without the half-adder and fractional-drive cells that the flow bars, each
real 16x17 multiplier with its operand multiplexers, rounding and saturation
takes about 1,000 to 1,300 cells. The full-adder cells have inverted outputs,
which bring about 17,000 inverters, and the pipelines hold about 5,000 more
flops than estimated. TAPS = 3 would add about 3,500 cells to each injector,
about 14,000 in all (a synthesis of the injector alone gives 7,287 cells at
TAPS = 2 and 10,785 at TAPS = 3). The planned size of about 50,000 placed cells
is therefore corrected to about 100,000, and the design is neither padded nor
cut.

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

Every path on ``core_clk`` is pipelined for 813.80 ps, the period of the
faster clock grade, at SS with 5% OCV, which is about 11 to 12 gate levels
between flops. A 16x17 multiplier takes two stages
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
245.76 MS/s of each carrier, a margin of 8.1%, and 1228.8 MHz / 4 =
307.2 M sets/s in the faster grade, a margin of 25%. The workload run measures the
sustained rate as ``carrier_msps``.

Latency counts per carrier from its own input handshake, as the interface
defines it, and the limit is 20 cycles. The stages below are those of the RTL
for a set whose four handshakes fall on one edge. Each row gives the edge,
counted from the handshake edge, at which the stage's result is registered.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Edge
   * - Input FIFO, slot start flag and the slot's sample register
     - 1
   * - Every unit takes the slot start (step 1)
     - 2
   * - Mixer, cross terms of carrier k held (square, product and NCO rotation,
       each a partial-product stage and a rounding stage, one carrier per
       cycle)
     - 7 + k
   * - Basis builder, b0 and b1 held (one squarer and one scaling multiplier
       shared over the slot)
     - 9
   * - Injector, cross terms of tap 0 selected and pre-added
     - 11
   * - Injector, partial products
     - 12
   * - Injector, products summed over the multipliers
     - 13
   * - Injector, sum with the sample and the earlier products, rounded and
       saturated into the output register
     - 14
   * - Output FIFO, ``m_axis_cK_tvalid`` and ``tdata`` from flops
     - 15

The injector takes the terms of the older taps and b0 and b1 in the three
steps before the cross terms of tap 0, so carrier 3's cross terms, held at edge
10, set the latency of every carrier. The workload run measures 15 cycles on
every carrier (``injection_latency_cycles``). When the handshakes of a set are
skewed, the slot waits for the last one, so the earliest carrier's latency
grows by the skew, to 18 cycles at the 3 cycles that the interface allows. The
skew run checks this against the limit.

Output FIFO
-----------

Each output FIFO stores seven samples in entries written through clock gates,
and its output register is the eighth. A sample goes straight to the output
register when no entry is stored and the register is empty or handing its word
over. Otherwise it is written at the tail and reaches the output register from
the head in order. ``out_space`` is low while eight samples are held or in
flight, counted from the slot start that reserves them to the transfer that
pops them.

``m_axis_cK_tready`` arrives 375 ps after the clock, so at 1228.8 MHz only
813.80 − 24.41 − 375 = 414 ps remain for it inside the block. For that reason
``tready`` drives nothing but one multiplexer level in front of each flop that
it affects. Both inputs of that multiplexer come from registered state only
(the stored entries, the pointers, the injector's output register and the
current output word).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Register
     - Next value with ``tready`` high
     - Next value with ``tready`` low
   * - ``m_tvalid``
     - high if an entry is stored or a sample arrives
     - as with ``tready`` high, or high if ``tvalid`` is high
   * - ``m_tdata``
     - the head entry, or the arriving sample if no entry is stored
     - the current word if ``tvalid`` is high, else as with ``tready`` high
   * - ``head``
     - advanced if an entry is stored
     - advanced if an entry is stored and ``tvalid`` is low
   * - ``tail``
     - advanced if a sample arrives while an entry is stored
     - advanced if a sample arrives while an entry is stored or ``tvalid`` is
       high
   * - ``stored``
     - up by one as ``tail`` advances and down by one as ``head`` advances
     - as with ``tready`` high
   * - ``held``
     - ``held`` + ``reserve`` − ``tvalid``
     - ``held`` + ``reserve``

A reset clears every register of the table except ``m_tdata`` in both columns.
No clock gate enable depends on ``tready``, because a gate's enable is due
before the flops' data. The output register's gate opens whenever an entry is
stored or a sample arrives, and the register holds its word through the
multiplexer. An entry is written whenever a sample arrives while an entry is
stored or ``tvalid`` is high. If ``tready`` then lets that sample pass straight
to the output, the write lands in the free tail entry and the tail pointer does
not move.

With ``scan_en`` low, the ports behave exactly as those of release 1.3 on
every cycle after the first reset edge, and ``tdata`` from the first valid word
on, because neither output register has a reset. ``make check-outstage`` proves
this by k-induction against a copy of release 1.3's FIFO for any input sequence.
``make check-outstage-bad`` must fail on a copy whose ``tdata`` bit 0 takes
``tready`` one cycle late.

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

Pairs arrive every 1062.5 MHz / 122.88 MHz = 8.65 core cycles on average, and
every 10 core cycles at 1228.8 MHz. Each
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

The engine's three real multipliers form one complex product per cycle. A pair
needs six, the rotations of its two residuals and then its four updates.
Successive pairs overlap in the pipeline, so a pair can start six cycles after
the one before, and with pairs every 8.65 cycles the engine is about
6 / 8.65 = 69% busy.

A bank word is read in cycle 0, reaches the wrapper's read register in cycle 1
and is written in cycle 2. Updates go round-robin over 8·TAPS words, so a word
is read again only 16 or more updates later, and no read meets a write of the
same word in flight.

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

A slip freeze tags the pairs as they enter the residual FIFO. It discards the
pair of the mismatching marker and every later pair up to the next marker,
whose pair is used whether it matches or re-latches. The pairs that entered
the FIFO before the mismatching marker are processed as usual.

Swap
----

A swap is requested by COMMAND swap, or it becomes due after SWAP_SWEEPS
completed sweeps since the last swap. SWAP_SWEEPS = 0 leaves swaps to the host,
and 1 counts as 2. A COMMAND swap is admitted as section Bank initialization
and host access gives, and once admitted it starts at the next pair boundary
once the update pipeline is empty, whatever p is. An automatic swap starts at a
sweep boundary (p = 0) once the pipeline is empty. While the engine is disabled
or frozen, a pending swap of either kind starts once the pipeline is empty. No
swap therefore waits for a stopped link or a disabled engine to run again.

A swap of either kind serves every command that is pending when it starts, so
the swap request (``swap_commanded``) is cleared by any swap start. A command
admitted while an automatic swap is due and waits for the drain therefore gives
one swap, where release 1.0 ran the automatic swap and then a commanded one. A
command admitted in the cycle of a swap start or during the swap still gives
one more swap after it.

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

A swap starts when the last pair's updates have been written, 19 cycles after
that pair started. The next pairs may start during the last ten cycles of the
stream, because their first bank access comes after its last. A swap therefore
delays the next pair by 8·TAPS + 4 cycles beyond the normal spacing of six (20
at TAPS = 2, 36 at TAPS = 4). With automatic swaps at the minimum interval of
two sweeps, 4·TAPS pairs and a swap take 4·TAPS x 6 + 8·TAPS + 4 cycles (68 at
TAPS = 2, 132 at TAPS = 4), against 4·TAPS x 8.65 cycles of arrivals (69.2 and
138.4). The engine therefore keeps up, and the eight-pair residual FIFO holds
the pairs that wait.

A host bank access also holds pairs off while the pipeline drains. Section
Host access limit gives how the engine keeps such accesses from filling the
residual FIFO.

Bank initialization and host access
-----------------------------------

After a core reset each engine writes zeros to all 128 words of its bank, which
takes 128 cycles, and then sets STATUS bank_ready. Pairs before that are
discarded. A host bank access waits for bank_ready, because an access served
earlier would read a word not yet cleared, and the clearing would overwrite a
write.

After that, the engine admits a host bank access or a COMMAND swap in the first
cycle in which its band's residual FIFO holds at most one pair
(``HOST_LEVEL_LIMIT`` = 1), as its write and read pointers stand in that cycle.
A request that is not yet admitted waits in the engine, a swap command in
``command_waiting``, and the engine goes on starting pairs meanwhile. An
automatic swap is never held back by the limit, because the sweep count
already bounds it. An admitted access holds new pairs off, lets the update
pipeline drain and is served before a pending swap starts. An admitted command
sets ``swap_commanded`` and is served by the next swap that starts after its
admission, as section Swap gives. The interface gives the outcome of every
access that meets an update or a swap.

A disabled engine pops a pair in every cycle, and a loss of alignment empties
the FIFO, so the FIFO then holds at most one pair and a request is admitted at
once. A slip freeze and a link that stops sending without a loss of alignment
leave the pairs already in the FIFO to be processed, so a request waits for
them (section Host access wait).

Release 1.0 took every access at once. Each access cost the engine up to 19
cycles, and at the minimum swap interval the engine has about one spare
cycle in 69, so in release 1.0 host bank accesses during adaptation faster than
about one per 1,000 core cycles filled the residual FIFO, which then dropped
pairs and set res_overflow. At a swap interval of three sweeps the rate was
about one access per 180 cycles, and with automatic swaps off about one per 70.
With the limit, host bank accesses and COMMAND swaps at any rate drop no pair,
and the host sees a longer acknowledge instead.

Host access limit
-----------------

The limit of one pair follows from the FIFO depth of eight, the time that an
access or a commanded swap costs the engine, and the arrival of pairs. The rule,
the limit and the wait table are derived for TAPS = 2, the configuration that is
built.

Pairs arrive at the lane word rate, which is locked to the transmit clock.
Taken 100 ppm fast against ``core_clk`` as a margin, it gives a pair every
1062.5 / (122.88 x 1.0001) = 8.6458 core cycles on average. Each word waits up
to one lane cycle (4.3 core cycles) for an edge of its lane clock, and the
pointer that announces it is taken at the first or the second core edge, so a
pair enters the FIFO up to 6 cycles later than in an even sequence. Because
``laneK_valid`` may be high on consecutive cycles, the PHY can also send a word
one lane cycle before its even time, as the elastic-buffer budget in section
Lanes and deskew allows, and that pair enters up to 5 cycles early. A pair
counts in the FIFO level three cycles after the lanes are popped (two deskew
stages and the push), so the pairs popped just before an admission are not yet
counted, and the derivation counts them as arrivals after it.

The pair that started last can start in the very cycle that admits the access.
Its updates are written 19 cycles later, and only then is the access served. A
read is issued in the access's first cycle, passes the macro and the wrapper's
read register, is acknowledged in the fifth cycle and lets pairs start again in
the sixth, 25 cycles after the last pair started. A write is acknowledged in
the third cycle, and pairs start in the fourth, 23 cycles after the last pair.
Against the normal spacing of six, an access therefore costs the engine 19
cycles (17 for a write). A commanded swap costs 20 cycles, as section Swap
gives. When it meets an automatic swap that is due, that swap serves it, so it
costs nothing beyond the automatic swap.

The FIFO fills most when an access is admitted one cycle after a pair has
started and two sweep positions before an automatic swap. No pair starts in
the next 24 cycles, then one pair starts and drains into the swap, and the
next pair starts 50 cycles after the admission. Up to that start, the pairs
that can have entered are those of an even sequence within 49 + 6 + 5 + 1 = 61
cycles. Eight pairs span seven gaps, 60.5 cycles, so at most eight enter while
one leaves, and the level rises by at most seven above its value at the
admission. Each later stretch of eight pairs and a swap takes 68 cycles
against 69.17 cycles of arrivals, so the level rises no further. With eight
entries the limit is 8 − 7 = 1. A write raises the level by at most six and a
commanded swap by at most five, and with automatic swaps off every request
raises it by at most five.

The register port carries one request at a time, so a COMMAND swap written
after a bank access reaches the engine after the access's acknowledge. Once it
is admitted, the count from its own admission applies, and the calculation
gives at most seven for every gap after the acknowledge. A bank access written
after a COMMAND swap can find the command still waiting. The two are then
admitted in the same cycle, or the access up to three cycles later. The access
is served first, and a due automatic swap then serves the command, so one swap
follows the access, and the level rises by at most seven again. Without the
merge of section Swap, which release 1.0 did not have, two swaps would follow
the access and no pair would start for 52 cycles. The level would then rise by
eight at every automatic swap interval, which needs a limit of zero.

At TAPS = 3 and 4 a swap is longer. With words one lane cycle early, a request
at a swap interval of two sweeps raises the level by up to eight at TAPS = 3,
which would need a limit of zero. At TAPS = 4 it rises by nine, and by ten for
an access admitted with a waiting command, which is more than the eight
entries. The constant is not changed for them.

The schedule calculation (``python3 -m model.host_wait``) repeats this count
for every admission phase, swap interval, request kind and pair of an access
and a command up to 120 cycles apart, with the engine's cycle-level schedule
from the reference model, and prints the rise. It also prints the rises of the
command cases without the merge. It exits with an error while the derived limit
is below ``HOST_LEVEL_LIMIT`` or a simulated program drops a pair.

Host access wait
----------------

The wait of a host bank access runs from the cycle in which its request reaches
the engine to the engine's acknowledge. It is longest for an access that
follows another request to the same band as soon as the register port allows.
The previous request was admitted with at most one pair in the FIFO and may
have left up to eight, and the engine makes up its 19 cycles only from its
spare time, which at a swap interval of two sweeps is 8 x 8.6458 − 68 = 1.17
cycles per 68. With words one lane cycle early, the level can therefore stay above
one for up to 1,662 cycles, about 24 swaps.

Between the engine's acknowledge and the next request that reaches the engine,
the handshake crosses between the clocks four times: the acknowledge rises to
the port, the lowered request reaches the core, the lowered acknowledge
returns, and the new request reaches the core. Each crossing takes at least
two cycles of the receiving clock in ``dpd_sync``, and the host needs at least
one ``cfg_clk`` edge to answer each change of ``reg_ack``. The gap is therefore
at least six ``cfg_clk`` cycles and four core cycles, 55 core cycles, and the
calculation takes 40. After a register port reset the port forwards a held
request as soon as it sees busy and acknowledge low, about 20 core cycles after
the old access's acknowledge. The table excludes that first access, and the
driver time-out in the interface covers it (1,708 core cycles at a gap of 20,
at a swap interval of two sweeps).

The table gives the longest waits from the schedule calculation. It admits the
previous request at every phase of the engine's schedule, with the FIFO never
running dry and the pairs counted as for the limit, and lets the next request
reach the engine 40 or more cycles after the previous acknowledge, or after the
admission of a COMMAND swap. The next request is admitted at the latest in the
first cycle in which the level cannot exceed one. A read that reaches the
engine while a command still waits is admitted with it, and it waits no longer
than a read after a read. The figures at ``reg_ack`` add the register port's
own latency: one ``cfg_clk`` edge takes ``reg_req``, the request reaches the
engine within five core cycles, the acknowledge leaves the core two core
cycles after the engine's, and four ``cfg_clk`` edges take it to ``reg_ack``. The read figure at ``reg_ack`` is that of the longer of the two
read waits. The last column runs from the command reaching the engine after a
bank access to the start of its swap.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 14 18

   * - LMS_CFG swap_sweeps
     - Read after a read (core cycles)
     - Write after a write (core cycles)
     - Read after a COMMAND swap (core cycles)
     - Read at ``reg_ack`` (``cfg_clk`` cycles)
     - Write at ``reg_ack`` (``cfg_clk`` cycles)
     - COMMAND swap to its start (core cycles)
   * - 1 or 2
     - 1,688
     - 1,550
     - 873
     - 205
     - 189
     - 1,683
   * - 3
     - 252
     - 244
     - 155
     - 36
     - 35
     - 247
   * - 4
     - 184
     - 182
     - 93
     - 28
     - 28
     - 179
   * - 5 and more
     - 122
     - 114
     - 93
     - 21
     - 20
     - 117
   * - 0, automatic swaps off
     - 52
     - 44
     - 82
     - 16
     - 11
     - 47

The row of 5 and more holds for the intervals 5, 6, 8 and 16 that the
calculation covers. A simulation of back-to-back reads, writes, and reads each
followed by a COMMAND swap, with even, spread, lane-paced and early arrivals,
found no wait above the table and dropped no pair.

While the engine is disabled, or after a loss of alignment, a read waits 6 and
a write 4 core cycles, 7 ``cfg_clk`` cycles at ``reg_ack``. These are also the
waits of any stopped engine once the FIFO holds at most one pair. A slip
freeze or a link that stops sending can begin with a full FIFO. A read then
waits up to 112 core cycles after a slip and 85 after the link stops (19 and
16 ``cfg_clk`` cycles at ``reg_ack``), and a write 110 and 83. After a core
reset an access also waits for bank_ready.

Lanes and deskew
================

Each lane receiver writes every valid word, with its marker flag, into a 16 x
33-bit elastic buffer on its recovered clock. The core side reads the buffer
into a head register, so a lane holds up to 17 words. The 5-bit Gray write and read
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
marker is on its way, the earliest lane holds its marker in the head register
and, in its entries:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Entries
   * - Lane-to-lane skew, six words
     - 6
   * - Write pointer into the core and release (three core cycles, 2.8 ns)
     - 1
   * - Read pointer back into the lane domain (three lane cycles, 12.2 ns)
     - 2
   * - Valid pacing, one word early
     - 1
   * - Total, of 16
     - 10

Skew beyond six words is not supported. Above 12 words it is reported as a
loss of alignment, by the drop count or by an overflow of the earliest lane.

The shortest marker period must be longer than the 17 words that a lane holds
plus the skew (23 words) and longer than the 12-word wait limit plus the skew
(18 words).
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
skip rule, and the residual FIFO beyond one waiting pair. Its level therefore
never exceeds the admission limit, so every access and command in it is admitted
at once. The waiting state is outside the model, with a swap that overtakes a
waiting access and the liveness of a waiting request. The schedule calculation
of section Host access limit covers them.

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
     - 941.18 ps or 813.80 ps, by grade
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
clocks. Where the radio derives ``core_clk`` and the lane clocks from one
reference, a lane clock at its nominal frequency is exactly ``core_clk``/5 in
the 1228.8 MHz grade, and section Synchronizer MTBF covers that case. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and all six clocks run at 100 MHz.

Every domain has its own active-low reset (``core_rst_n``, ``lane_rst_n0`` to
``3``, ``cfg_rst_n``), taken by ``dpd_reset_sync`` of its own clock. Its two
first flops are set to reset asynchronously and released on the clock, and
only these flops have an asynchronous reset. Two plain flops follow them and
give the reset of every other flop, which is synchronous or absent, because no
ASAP7 scan flop has a reset pin. The plain stages keep the asynchronous
assertion away from every data pin, so the reset reaches the logic two edges
after it is asserted and leaves it four edges after it is released. In
``test_mode`` the asynchronous output passes the port's reset straight
through. The plain stages are scan flops, so the chains control the
synchronous reset directly.
``s_axis_cK_tready``, ``m_axis_cK_tvalid`` and ``reg_ack`` come from flops
ANDed with the asynchronous output of their domain's synchronizer, so they fall
as soon as the reset is asserted and no port accepts a transfer while the logic
behind it is in reset. The effect of each reset alone is given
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

Clock grades
------------

The block is built once and signed off at two periods of ``core_clk``. Every
other clock, the carrier rate of 245.76 MS/s and every limit but the power goal
are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 32

   * - Grade
     - ``core_clk``
     - Setup uncertainty
     - Logic power goal at SS
     - Sign-off configuration
   * - 1062.5 MHz
     - 941.18 ps
     - 28.24 ps
     - 30.6 mW
     - ``keflavik_dpd``
   * - 1228.8 MHz
     - 813.80 ps
     - 24.42 ps
     - 31.5 mW
     - ``keflavik_dpd_1228``

The functional constraints take the period in ps from the variable
``CORE_CLK_PERIOD_PS``, and derive the setup uncertainty (3% of the period,
rounded up to 0.01 ps) and every bound that follows from a period from it:
the crossings into the core and the ``core_rst_n`` bound. Each sign-off
configuration sets the variable in its functional mode, and make sets it to
813.80 for synthesis and layout, so the layout is built and repaired at the
faster grade's period and holds at the slower one with more slack. Scan shift
runs at 10 ns in both grades.

Most registers sit behind pipeline gates that open per slot step or per data
event, so their clock power follows the sample rate in either grade. Only the
ungated tree, the gate cells and the ungated registers follow ``core_clk``,
which is why the faster grade's power goal is only 0.9 mW higher.

Synchronizer MTBF
-----------------

Each lane receiver brings seven lane-domain bits to ``core_clk``: the five
bits of the write Gray pointer (``g_write_gray_sync[i].u_sync``), the lane-up
level (``u_lane_up_sync``) and the overflow toggle (``u_overflow_sync``). The
block holds 28 of them. Each goes through ``dpd_sync3``, three stages
(``sync_stage1`` to ``sync_stage3``) of which the core reads only the last.
The register request level crosses from ``cfg_clk`` through
``u_bridge.u_request_sync``, a two-stage ``dpd_sync``. The scan swap gives
these 86 stages the LVT scan flop ``SDFHx1_ASAP7_75t_L``. No other level
crosses into ``core_clk``, and the synchronizers into the lane clocks and
``cfg_clk`` are two-stage ``dpd_sync`` of the flavour that synthesis chose.

When core and lanes share a reference at the 1228.8 MHz grade, a lane clock at
its nominal frequency is exactly ``core_clk``/5. A synchronizer then samples
its bit at one fixed phase, and if that phase lies in the flop's aperture,
every transition of the bit starts a metastable event. The failure rate of a
bit is therefore taken as its transition rate times exp(-t/tau), with t its
resolution time, and not as the usual random-phase rate, which is smaller by
the aperture times the core frequency. At 1062.5 MHz the phase drifts, and the
same figure is an upper bound.

``cfg_clk`` is asynchronous to ``core_clk`` in both grades, so the request
level fails at the random-phase rate: per change, the aperture times the core
frequency times exp(-t/tau). The level is taken at one change every
``cfg_clk`` cycle (125 M changes/s), more than the handshake allows, because
each change waits for a level that crosses back into ``cfg_clk`` through two
stages.

The bound
~~~~~~~~~

A miss leaves a stage unresolved when the next samples it, so the empty flag,
the flush target and the read side can take different values of one pointer.
The core can then read an entry that the lane has not written, or report an
overflow that did not happen. The wrong residual words reach the LMS loop, and
the cancellation stays wrong until the next flush, which the radio sees as
uplink interference with no error flag. A chip carries four blocks and a radio
one chip. The bound allows fewer than one miss among 10^6 radios over 20 years
of service, so the chip MTBF must be at least 2.0 x 10^7 years at SS, and a
block's at least 8.0 x 10^7 years.

Method
~~~~~~

The flop is characterized in ngspice with the deck
``tests/mtbf/sdfh_metastable.sp`` at SS (0.63 V, 100 C, the kit's
``7nm_SS.pm``), on the kit's extracted netlist of the cell with scan enable
at 0, a 30 ps clock slew, a 40 ps data slew and the D pin of a second flop on
QN. The slews are those of the first stages at SS, 24 to 32 ps on the clock
and 29 to 57 ps on the data. The data edge is bisected against the clock edge
to the setup point within 10^-20 s, and then placed 10^-17 s to 10^-10 s to
either side. Each run gives the time at which QN leaves the band of 25% to
75% of the supply. The line t = t0 - tau ln|dt - dt0| is fitted from
10^-17 s to 10^-15 s, where the flop is deep in its metastable region, and the
aperture is exp((t0 - tn)/tau), with tn the same exit time far from the setup
point. Only the side where the new value is captured shows a delayed exit on
the R and L flops. Scan enable at 0 is the functional case.

The resolution time of a synchronizer is the sum of the setup slacks at SS of
its hops (``sync_stage1`` to ``sync_stage2``, and ``sync_stage2`` to
``sync_stage3`` where there is one) on the routed layout, with the functional
constraints at the grade's ``core_clk``. The slack already holds the nominal
clock to QN, the wire, the setup time, the uncertainty and the clock skew.
Write pointer bit k changes at most once in 2^(k+1) lane clocks, and bit 4 as
often as bit 3, because the pointer steps at most once a lane clock. The
lane-up level and the overflow toggle are taken at one change every lane
clock. The lane clock is 245.76 MHz at +100 ppm.

``make check-mtbf`` finds every register pin of ``core_clk`` that a register
of another clock or an input timed on another clock reaches. Each must be the
first stage of a synchronizer or a held word, which ``core_clk`` takes only
once a synchronized level says that it is stable: the register port's access
(``u_bridge.access_write``, ``access_addr`` and ``access_wdata``) and the lane
buffers' words (``u_lane_rxK.head_data`` and ``head_marker``). The check
times every synchronizer at both grades on the routed layout, computes its
MTBF from the committed flop figures (``tests/mtbf/characterization.json``),
and fails on any other crossing, on a synchronizer that it did not time, if
the chip MTBF at either grade is under the bound or if any input is missing or
cannot be read. ``make check-mtbf-bad`` must fail on a copy of the flop
figures with every tau at 60 ps, on a session cut to 20 synchronizers, on an
added crossing of another kind, on the request synchronizer taken as two stages of the RVT
flop and on a missing characterization. ``make mtbf-characterize`` reruns
ngspice.

The reset synchronizer of ``core_clk`` (``u_core_reset``) takes the release
of ``core_rst_n`` at the asynchronous reset pins of its first two stages. No
data pin crosses there, so the check neither finds nor times it, and its flop
is not characterized. It sees one release per core reset.

Figures
~~~~~~~

The flop figures come from ``make mtbf-characterize``:

=====================  ==========  ============  =============
Flop                   Data edge   Tau (ps)      Aperture (ps)
=====================  ==========  ============  =============
``SDFHx1_..._R``       rise        22.48         2.57
``SDFHx1_..._R``       fall        22.50         1.18
``SDFHx1_..._L``       rise        13.04         1.32
``SDFHx1_..._L``       fall        12.50         2.25
``SDFHx1_..._SL``      rise        12.66         1.20
``SDFHx1_..._SL``      fall        13.65         1.40
=====================  ==========  ============  =============

For the lane bits, two RVT stages gave a chip MTBF of 48 s at 1228.8 MHz and
3.3 hours at 1062.5 MHz, with resolution times of 572.9 and 696.5 ps.
Estimated from the same figures, with the new hop's slack taken equal to the
first, a third RVT stage alone would still miss the bound at 1228.8 MHz by a
factor of about 40, and two LVT stages by about 10^6. The core sees every lane
bit one core cycle later, which the elastic buffer absorbs, since 10 of its
16 entries are in use. For the request, two RVT stages gave a block MTBF of
0.12 years at 1228.8 MHz and 33 years at 1062.5 MHz on run 39's layout, with
resolution times of 630.1 and 753.7 ps. Two LVT stages keep the handshake's timing, so the port's
latencies and the table of section Host access wait are unchanged.

The figures of run 41's routed layout (``runs/sync_mtbf.rst``) are:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Synchronizers
     - Stages
     - Least resolution at 1228.8 MHz (ps)
     - Least MTBF at 1228.8 MHz (years)
     - Least resolution at 1062.5 MHz (ps)
     - Least MTBF at 1062.5 MHz (years)
   * - 28 lane bits
     - 3
     - 1,243.2
     - 1.1 x 10^26
     - 1,490.3
     - 1.9 x 10^34
   * - Register request
     - 2
     - 665.3
     - 1.3 x 10^9
     - 788.9
     - 2.0 x 10^13

The chip MTBF is 3.3 x 10^8 years at 1228.8 MHz and 4.9 x 10^12 years at
1062.5 MHz against the bound of 2.0 x 10^7. The request sets both, and it
meets the bound by a factor of 16 at 1228.8 MHz.

Floorplan
=========

The outline is rectangular at about 1.5:1, sized so that the synthesized cells,
counted as scan flops where they will be swapped, and the macros fill 52% of
the core. The cell figures come from the first synthesis (commit e427f5c):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um²)
   * - 94,892 standard cells
     - 14,249.5
   * - Scan twins of the 20,319 flops, added area
     - 1,481.3
   * - Macros
     - 4,073.0
   * - Total
     - 19,803.8
   * - Core at 52%
     - 38,084
   * - Core of 4,420 sites by 592 rows (238.68 x 159.84 um)
     - 38,150.6

The core's aspect ratio is 1.493 and its starting utilization 51.9%. The row
count is a multiple of 8, so the core's top edge lies on the M4 track grid like
its bottom edge, and the pins of the north macros, which are flush with it, sit
on tracks. The core is inset 2.16 um from each edge of the die, which measures
243.0 x 164.16 um. The outline is fixed at RTL freeze.

The region table is drawn to scale for this core, with x from the west edge and
y from the south edge of the core. The flow places the pins and the macros and
guides the macros' own registers into the channels. Each lane receiver is
placed in a region of its own at the west edge, with its Gray pointers grouped
inside it (section Clock plan). Placement is otherwise free, and the other
regions show where the units belong beside their pins.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Lane receivers
     - 0 to 20
     - four bands of 40, RX0 at the top
     - elastic buffers and both clock sides, beside their pins
   * - Band 0 macro row
     - 22 to 90
     - 118 to 160, flush with the core edge
     - capture0, bank0, DL0, DL1 in facing pairs
   * - LMS and deskew
     - 22 to 90
     - 42 to 118
     - LMS0 above, deskew in the middle, LMS1 below
   * - Band 1 macro row
     - 22 to 90
     - 0 to 42, flush with the core edge
     - capture1, bank1, DL2, DL3 in facing pairs
   * - Basis and mixer
     - 90 to 164
     - full height
     - basis0 and 1 north, mixer and NCOs in the middle, basis2 and 3 south
   * - Registers and bridge
     - 90 to 164
     - 0 to 14
     - beside the ``reg_`` pins
   * - Injectors and output FIFOs
     - 164 to 239
     - halves
     - inject0, 1 and out0, 1 north, inject2, 3 and out2, 3 south

The macros are placed as below, with the lower-left corner in the die's
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Instance
     - Macro
     - Orientation
     - Lower-left corner (um)
   * - ``u_capture0``
     - ``fakeram7_256x32``
     - FN
     - 24.192, 120.000
   * - ``u_lms0``
     - ``fakeregfile_128x64``
     - N
     - 39.572, 128.400
   * - ``u_delay0``
     - ``fakeram_256x64``
     - FN
     - 49.012, 120.000
   * - ``u_delay1``
     - ``fakeram_256x64``
     - N
     - 72.752, 120.000
   * - ``u_capture1``
     - ``fakeram7_256x32``
     - FN
     - 24.192, 2.160
   * - ``u_lms1``
     - ``fakeregfile_128x64``
     - N
     - 39.572, 2.160
   * - ``u_delay2``
     - ``fakeram_256x64``
     - FN
     - 49.012, 2.160
   * - ``u_delay3``
     - ``fakeram_256x64``
     - N
     - 72.752, 2.160

The macros stand with their pin edges upright (orientations N and FN only).
The first macro of each pair is turned FN, so its pin edge faces its
partner's across a channel of 7.02 um, and the two pairs of a row stand back
to back, 1.08 um apart. A row holds 2 x 8.36 + 2 x 16.72 = 50.16 um of macros,
two channels and the gap, 65.28 um in all. Each channel holds the macros'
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
(8.2 um) between bands and reserves exactly 64 / 192 = 1/3. The bands are
counted from the die's west edge, and the 243 um die holds 20 of them. No
point of the core is more than half a band (2.0 um) from the block's own M7.

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M7
vertical straps between the bands, which are the block's supply pins. Every
macro gets M5 and M6 straps over its M4 supply pins, with multi-cut vias at the
via pitches that the kit's rules allow. A macro under a band is fed from M7 on
both sides through at most 2 um of M6, where a 31-um band would have dropped
about 12 mV on M6 alone.

LVT is the base threshold flavour, and SLVT stays below 25% of the cells.

Supply drop
-----------

Static IR drop is at most 2.5% of the supply on each rail at SS, 0.63 V, the
corner of the statement of work's targets, which is 15.75 mV. It is counted
from the points where the top's M8 straps cross the block's M7 straps. The
grid that the analysis assumes for the top, and its crossings, are given in
the Keflavik-DPD integration notes (section Power connection). The analysis
takes the power of the workload run with extracted parasitics.

The kit's macro views state only a small power, so the analysis adds a fixed
power to every macro instance, on top of what its Liberty view gives for the
workload. At SS the macros then draw 65.7 mW of the block's 101.2 mW, and the
added part is 36 mW (run 8).

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 14 26

   * - Macro
     - Instances
     - Liberty (mW)
     - Added (mW)
     - In the analysis (mW)
   * - ``fakeram_256x64``
     - 4
     - 3.01
     - 4
     - 7.01
   * - ``fakeram7_256x32``
     - 2
     - 2.99
     - 4
     - 6.99
   * - ``fakeregfile_128x64``
     - 2
     - 5.86
     - 6
     - 11.86

The strap pitches follow from the budget. The cells draw 35.4 mW at SS over
the 34,080 um² of core outside the macros, 1.65 uA/um² at 0.63 V, and a
register file draws 18.8 mA. A strap that is fed at both ends and loaded
evenly along a span L drops I·R·L/8, where I is the current it carries and R
its resistance over L. The sheet resistances are the kit's (M1 1.268, M2 0.832,
M5 0.463, M6 0.380 and M7 0.401 ohm per square).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Layer
     - Width (um)
     - Pitch (um)
     - What sets the pitch, with the drop at SS
   * - M1, M2
     - 0.018
     - every row
     - The rails between VDD straps of M5 drop 0.09 mV, so M5 could stand
       up to 18 um apart for 1 mV.
   * - M6
     - 0.288
     - 5.4
     - The register files: seven VDD straps cross each one and carry 2.7 mA
       apiece from the M7 straps 12.3 um apart, about 5.4 mV. At 10.8 um
       four straps would drop 9.5 mV.
   * - M5
     - 0.12
     - 5.4
     - The M6 pitch, so that the two form a square mesh. Over the cells M5
       drops 0.13 mV and M6 0.22 mV. Over each macro M5 runs at 1.728 um on
       its M4 supply pins.
   * - M7
     - 0.544
     - 12.288
     - The band pitch of the reserved tracks, with one VDD and one VSS strap
       in each free span. The drop along M7 between the top's M8 straps is
       set by the M8 pitch, which the integration notes derive.

By these estimates the layers below M7 take about 6 mV at a register file.
With the vias and the macro's own straps, sign-off measured 9.76 mV at SS when
every M7 strap was held at the supply along its whole length, the worst at
``u_lms1``'s register file (run 8). That leaves 6.0 mV for the M7 straps
between the top's M8 straps.

The M7 drop between the top's M8 straps is set by their pitch. For an even
spread of the cells' current 40 um would do, but the register files draw
18.8 mA each from a column 8.4 um wide: with M8 pairs every 40 um sign-off
measured 22.8 mV on VDD and 19.2 mV on VSS at SS, and every 20 um 14.9 and
11.7 mV (run 8, on run 7's layout). The integration notes therefore ask the
top for M8 pairs at most 20 um apart, and the analysis assumes them.

Clock trees
===========

The core tree is rooted at ``core_clk``, and the macros' clock pins hang on it
with the registers. Each lane tree stays inside its receiver region, and the
cfg tree serves only the cfg side of the bridge. The core and lane trees
keep skew within 80 ps and insertion delay within 350 ps at SS, 0.63 V, 100 C
with OCV. Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind
``dpd_clock_gate``, with their test enable on ``scan_en``. Synthesis adds gates
of the same cell for sets of 4 to 64 register bits that share an enable, and
the layout connects their test enable to ``scan_en`` as well. The registers of
the memory wrappers get no such gate, so that they stay on the tree with their
macro. Every macro clock
pin hangs on the core tree above all clock gates, because a macro needs its
clock in cycles in which none of the registers beside it loads.

The sinks of a tree are the clock pins of every register and macro that it
clocks. Clock gates are part of the tree, not sinks. A sink's latency is the
late arrival of the clock edge at its pin, counted from the clock port at SS
with the 5% late derate on the cells and wires of the tree. The insertion delay
is the largest latency of a tree, and the skew is the largest less the
smallest. Both ends of the skew come from the same late analysis, so the shared
part of the tree counts alike in both and no common-path credit is taken. The
clock tree report gives both figures for every tree.

The port budgets leave these margins, before the setup uncertainty of each
clock is taken off the period:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Margin inside the block
   * - North inputs, east ``tready``
     - 813.8 − 24.4 − 375 = 414 ps from the port to the first flop (538 ps at
       941.18 ps)
   * - North ``tready``, east outputs
     - 813.8 − 24.4 − 425 = 364 ps for insertion delay, clock-to-Q and the
       route (488 ps at 941.18 ps)
   * - South
     - 8000 − 240 − 4000 = 3760 ps each way
   * - West, setup
     - 4069 − 122 − 1830 = 2117 ps plus the lane tree's insertion delay
   * - West, hold
     - 200 − 8 = 192 ps less the lane tree's insertion delay

Because the lane budgets count from the clock pin, a lane tree with more than
about 190 ps of insertion delay needs hold buffers on the lane inputs. The
short trees of the receiver regions keep that number small.

Pipeline clock gates
--------------------

The datapath stages of the basis builders, the mixer, the injectors and the
LMS engines are clocked only in the cycles whose values the next stage takes.
Each stage sits behind a gate of its own, and the registers of one unit that
load in the same cycles share a gate. In the slot units the enable is the
window of steps in which the stage carries the slot, where step 0 is the slot
start, and stage s of the mixer carries carrier j at step s + j. In the LMS
engine it is the valid bit of the operation that the stage takes. Outside its
window a stage keeps its value, and no later stage, output or bank access
reads it there. The LMS engine's operation fields keep their synchronous
reset, so its gates also open while the reset is held.

.. list-table::
   :header-rows: 1
   :widths: 30 34 20 16

   * - Gate
     - Registers of each unit
     - Enable
     - Open at full rate
   * - ``u_basisK.u_square_gate``
     - power squarer, 33
     - steps 0, 1 and 3
     - 69.4%
   * - ``u_basisK.u_scale_gate``
     - scaling multiplier, 52
     - steps 3 to 6
     - 92.5%
   * - ``u_basisK.u_scaled_1_gate``, ``2``, ``3``
     - ``scaled_1``, ``scaled_2``, ``scaled_3``, 16 each
     - steps 4 to 6, 5 to 6, 6
     - 69.4%, 46.3%, 23.1%
   * - ``u_xmix.u_square_gate``
     - squares of x_a, x_c and the gain, 276
     - steps 0 to 3
     - 92.5%
   * - ``u_xmix.u_product_operand_gate``
     - rounded squares, conj(x_c) pre-adds, gain and the NCO index, 226
     - steps 1 to 4
     - 92.5%
   * - ``u_xmix.u_product_gate``
     - products, gain and the NCO table values, 368
     - steps 2 to 5
     - 92.5%
   * - ``u_xmix.u_rotation_operand_gate``
     - rounded products, NCO pre-adds and gain, 206
     - steps 3 to 6
     - 92.5%
   * - ``u_xmix.u_rotation_gate``
     - rotations and gain, 304
     - steps 4 to 7
     - 92.5%
   * - ``u_injectK.u_select_gate``
     - selected terms and coefficients, 198
     - steps 6 to 9
     - 92.5%
   * - ``u_injectK.u_product_gate``
     - products, 296
     - steps 7 to 10
     - 92.5%
   * - ``u_injectK.u_phase_gate``
     - sums over the multipliers, 68
     - steps 8 to 11
     - 92.5%
   * - ``u_injectK.u_accumulate_gate``
     - accumulator, 72
     - steps 9 to 11
     - 69.4%
   * - ``u_lmsK.u_issue_gate``
     - stage 0 and its operation, 137
     - an operation issued, or reset
     - 68.7%
   * - ``u_lmsK.u_partial_gate``
     - stage 1 and its operation, 209
     - stage 0 valid, or reset
     - 68.7%
   * - ``u_lmsK.u_product_gate``
     - stage 2 and its operation, 113
     - stage 1 valid, or reset
     - 68.7%
   * - ``u_lmsK.u_result_gate``
     - stage 3 and its operation, 81
     - stage 2 valid, or reset
     - 68.7%
   * - ``u_lmsK.u_scale_gate``
     - scaled update and its bank address, 74
     - an update to be written, or reset
     - 45.7%
   * - ``u_lmsK.u_write_gate``
     - rounded update, bank write address and mask, 137
     - bank initialization, a host access, or a bank write next
     - 53.3%
   * - ``u_lmsK.u_swap_gate``
     - swap stream's read pipe and addresses, 21
     - a swap, or reset
     - 9.5%

The register counts are those of synthesis. A slot starts every 4.32 cycles
at the full carrier rate, so a window of four steps is open 92.5% of the
cycles, and an LMS engine issues six operations per pair of 8.65 cycles. A
gate is kept where it pays at that rate. A register's clock pin draws about
0.8 uW at SS when it is clocked on every cycle, and a gate with its share of
the tree about 2 uW, so a gate pays where its registers times the share of
cycles in which it stays closed exceeds 2.5. The scaling multiplier comes
closest, with 52 registers closed 7.5% of the time, which saves 3.1 uW against
the gate's 2 uW.

The LMS write port takes the update and the bank address and mask ahead of
every bank write. The swap stream writes through the accumulate too, so the
gate opens ahead of each of its writes and the update is cleared for them, as
it was when it was loaded on every cycle. The swap stream's read pipe is read
on every cycle, but its last read comes four steps before the swap ends, so it
leaves each swap empty and stays so while its gate is closed.

These registers stay on the ungated clock:

.. list-table::
   :header-rows: 1
   :widths: 35 12 53

   * - Registers
     - Count
     - Reason
   * - slot steps of the basis builders, mixer and injectors, the LMS engine's
       age and valid bits
     - 7, 8, 13, 17
     - They carry the timing from which the gates open, so they load on every
       cycle.
   * - injector switch flags
     - 6
     - They follow the slot start and the coefficient stream on every cycle.
   * - mixer source selects
     - 16
     - They load in the cycle before the slot start, which the mixer does not
       see, and at 16 registers they would save about 1 uW at full rate, less
       than a gate.
   * - LMS engine's single control bits (bank port enables, acknowledge,
       requests and status pulses)
     - 12
     - Each follows its own event, and no group of them that shares an enable
       reaches the 2.5 that a gate needs.

You can count each gate's openings in the workload run with ``make
check-units`` and read the saving with ``make units-saving``. With 5,992
registers behind the 55 gates, the gates save about 4.7 mW before the carriers
start, 0.8 mW at the full carrier rate and 2.2 mW over the workload run,
counting the registers' clock pins alone. Every output of each changed unit
equals that of release 1.2 on every cycle of the bench's runs
(Keflavik-DPD testbench, section Comparison with release 1.2).

Clock plan
==========

The sinks of the core tree (its registers and the macros' clock pins) are
spread over the whole core, and their centroid lies near the middle of the die
(x = 122.8 um, y = 82.8 um in run 9). The clock pin therefore sits on the south
edge directly below the centroid. The flow finds the centroid by query once the
cells are placed and moves ``core_clk`` there before the tree is built. The
pin carries no data path and placement does not see the clock net, so the move
leaves the placement as it is. The interface allows any position on the south
edge, and you find the pin's position in the block's LEF.

A root buffer beside the pin drives a trunk straight north to a hub buffer at
the centroid, about 83 um, and the core tree is built below the hub. The trunk
is common to every register, so clock reconvergence credits its delay back and
it adds nothing to the OCV spread that setup pays. The tree's branches start
from the centroid rather than from the edge, so they are balanced over the
shortest reach to the farthest sinks.

The skew target of the tree builder is derived from the specification's limit:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Skew (ps)
   * - Limit at sign-off, registers and macro clock pins, SS with OCV
     - 80
   * - Macro clock pins, each hung within 10 ps of its registers' mean
       arrival, on either side of the registers
     - −20
   * - Growth from the tree's estimate to sign-off (21.3 to 29.4 ps in run 6)
     - −10
   * - Left for the register tree
     - 50
   * - Target, over the late derate of 1.05
     - 47

Each lane receiver has a region of its own at the west edge. The region is
20 um wide from the core's west edge and lies in the lane's quarter of the core
height, lane 0 at the top. It is centred on the mean height of the lane's pins
and is as tall as its cells need at 45% density, counted before the scan swap
(20.8 um in run 9). It holds the receiver, both clock sides included, and the
lane clock's reset synchronizers, all found by instance query. Each lane tree
is built from its pin inside this region, 100 um and more from the core trunk.
The tree builder keeps its buffers out of every region, so the flow lifts the
lane regions while the trees are built and puts them back with each lane
tree's buffers as members.

Each Gray pointer's source flops and first synchronizer stages, with the
inverters between them and the gates that the bits' nets drive, are placed as a
group in a box of 5.4 x 2.16 um in the middle of the lane region. An inverter
or buffer that a repair puts on a bit joins the group. The bounding box of a
pointer's flops may have a half perimeter of at most 10 um. A source flop
(``SDFHx1`` in RVT at SS) slows by about 8.7 ps per fF of load and a signal
wire adds 0.173 fF per um, so two bits whose wires differ by 10 um differ by
about 15 ps, a tenth of the 150 ps limit on a pointer's bit spread.

The floorplan check holds every placed layout to this plan:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Fails when
   * - Lane region
     - the region is missing, leaves the lane's band of the 20 um west strip,
       does not face the mean height of the lane's pins, or any cell of the
       receiver lies outside it
   * - Gray group
     - a pointer's source flops and first stages are not found in equal
       numbers, or their bounding box has a half perimeter over 10 um
   * - Lane tree
     - any buffer or sink of the lane clock, traced from its pin through
       buffers and clock gates, lies outside the lane region

Scan
====

Chains are kept within one clock domain: 16 on ``core_clk``, one for each lane
clock and one for ``cfg_clk``, 21 in all, each with its own ``scan_in`` and
``scan_out`` bit. In the first placement (commit e427f5c) the 20,319 scan flops
form core chains of 1,126 or 1,127 flops, lane chains of 549 and a cfg chain of
93, so one load takes about 11.3 us at 100 MHz. Flops are swapped to scan flops
after the floorplan and stitched by location after global placement. No chain
ends on the first stage of a synchronizer, and ``scan_en`` has its own buffer
tree.

Crossings and timing exceptions
===============================

Every crossing of a single-bit level goes through ``dpd_sync`` (registers
``sync_stage1`` then ``sync_stage2``), or ``dpd_sync3`` from a lane into
``core_clk`` (section Synchronizer MTBF). Multi-bit crossings are Gray
pointers, each bit through one of these, or held words qualified by a
synchronized level.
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
   * - Reset ports (``core_rst_n``, ``lane_rst_nK``, ``cfg_rst_n``)
     - ``set_max_delay -ignore_clock_latency`` of one period of the port's own
       clock (10 ns in ``shift``), ``set_false_path -hold``
     - Assertion is asynchronous by design, and the synchronizer's flops
       retime the release, so the bound stands in for a recovery check. In
       ``shift``, ``test_mode`` passes the ports straight to the flops, and
       the tester changes them only between shifts.

A pointer bit's delay is counted from the clock pin of its source flop, as
the maximum delay ignores clock latency. Its arrival is counted at its own
first synchronizer stage instead, as the arrival at the D pin with the launch
latency, less the capture clock's arrival at that stage's clock pin. The bit
spread of a pointer is the largest less the smallest arrival of its five bits,
so it holds the skew between the five source flops and between the five first
stages. It is taken once with late latencies and the latest data and once with
early latencies and the earliest data, and both must stay within 150 ps at SS
and at FF. The Gray pointer report gives each pointer's delay and both spreads
at SS and FF.

Sign-off uses one set of constraints per mode (``constraints/func.sdc`` and
``constraints/shift.sdc``), each of which fixes ``scan_en`` and ``test_mode``
by case analysis. The layout flow reads its own set
(``constraints/flow.sdc``), which sources the functional constraints, releases
the case analysis on both controls and bounds every path from them to 10 ns.
Placement and repair therefore also see the shift paths and the reset bypass
and mend their hold, while sign-off times each mode on its own.
