==========================
Keflavik-DPD design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it step by
step. A second review of the fixed plan worked five more cases (S1 to S5), and
each of them held and was fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Latency counted from the last handshake of a set. With carriers 0 and 1
       in cycle 0 and carriers 2 and 3 in cycle 4, carrier 0 leaves in cycle 21
       while the figure reads 17.
     - Latency counts per carrier from its own handshake, and the interface
       allows at most 3 cycles of skew within a set.
     - test=workload (``injection_latency_cycles`` per carrier), test=skew
   * - R2
     - serious
     - s0 latched as a slot count. A release that moves by its permitted cycle
       crosses a slot start on about 23% of restarts and shifts every pairing by
       one sample.
     - S_BASE is derived from the transmit count modulo 2P (see S1), so a
       release that moves by a cycle changes no pairing.
     - test=restart, test=closedloop
   * - R3
     - serious
     - Four updates per pair with pairs every 4.32 cycles leave 0.32 cycles
       spare. A swap after every sweep builds a backlog that overflows the
       residual FIFO and then the lane buffers.
     - Residual at half the transmit rate (a pair every 8.65 cycles against six
       cycles of engine time, the engine about 69% busy), an eight-pair
       residual FIFO, at least two sweeps between automatic swaps. At TAPS = 2
       two sweeps and a swap take 68 cycles, against 69.2 cycles of arrivals.
     - test=swap at the minimum interval, with an assertion that the residual
       FIFO never overflows
   * - R4
     - serious
     - Lanes writing every cycle at ±100 ppm. A slow lane cannot carry
       245.76 MS/s, and a fast lane gains a word every 20 us and overflows
       within about 120 us.
     - Residual of 122.88 MS/s on every lane, locked to the transmit clock,
       with valid low on spare cycles, so offsets move gaps and build no drift.
     - test=restart at +100 and −100 ppm for more than 0.3 ms, lane model of
       ``make model``
   * - R5
     - serious
     - Taps loaded one word per cycle during traffic. For about three samples
       the injector mixes new and old coefficients of correlated terms.
     - Shadow taps take the swap's words, and all taps of a band switch in one
       cycle at a slot start. An injector drops a switch that still waits for
       a slot start when the next stream begins, so the taps never mix two
       swaps.
     - test=swap (every output matches the old or the new set), bank access
       model of ``make model``
   * - R6
     - serious
     - A host write granted while an update of the same word is in flight is
       lost. A host write waiting through a swap lands on the new active page.
     - Host bank accesses are served between pairs with the pipeline empty and
       before a pending swap, and host writes reach only the standby page.
     - test=registers, bank access model of ``make model``
   * - R7
     - serious
     - Toggle handshake. A core reset alone after an odd number of accesses
       repeats the last write, and a cfg reset with an access in flight makes a
       second access.
     - Four-phase level handshake with reset rules for each side (see S3).
     - test=resets
   * - R8
     - serious
     - A lost marker leaves three lanes full with nothing released or reported.
       A stalled lane makes another overflow and pairs words of different
       samples.
     - Overflow, a head marker waiting more than 12 dropped words, or a wrong
       later marker means alignment is lost. The lanes are flushed, sticky
       status and the interrupt are set, the LMS freezes and the deskew
       realigns. The marker period is at least 32 words, longer than the
       buffer and the wait limit, each plus the skew. A lane reset keeps the
       write pointer, and the deskew holds every lane flushed while it sees
       any lane's reset.
     - test=restart with a dropped marker and a stalled lane, test=resets,
       lane model of ``make model``
   * - R9
     - serious
     - ``m_axis`` tready low for 10 us stops the transmit count while about
       1,230 pairs arrive, so the LMS reads stale delay-line entries.
     - Updates whose basis sample is not among the last 128 written are
       skipped. The marker check compares each marker's pop with the transmit
       count expected from the release, so a stall of 3 samples or more
       freezes the LMS at the next marker and re-latches the pairing at the
       one after. This leaves one known limit. A stall of 1 or 2 samples is
       within the check's tolerance, so it is not detected, and the pairing
       stays off by that many samples until the next release or re-latch.
     - test=backpressure, marker check in the model self-test
   * - R10
     - serious
     - A coefficient saturated at 0x7FFFFFFF rounds to 0x8000. Pre-adds need
       17 bits. \|x\|² = 2^31 overflows a signed 32-bit value.
     - Rounding before saturation, 17-bit pre-add operands, unsigned \|x\|².
     - test=fullscale
   * - R11
     - serious
     - After power-up or scan, a core reset leaves both bank pages arbitrary,
       and the first swap puts them on the outputs. An early release reads
       delay-line entries never written.
     - Each engine writes zeros to its bank after a core reset, and host bank
       accesses wait until it has finished. The taps reset to zero, and
       updates of unwritten samples are skipped.
     - four-state reset simulation, test=resets, test=lms, bank access model
       of ``make model``
   * - R12
     - minor
     - A reset just before an edge completes a handshake into a FIFO that the
       edge clears. A core reset withdraws an offered output. A marker right
       after a lane reset is lost.
     - ``tready``, ``tvalid`` and ``reg_ack`` are gated by the asynchronously
       asserted reset. The interface states when lane words are first taken
       and that a core reset withdraws the output.
     - test=lanestart (a marker at the first two lane edges after a lane
       reset falls and at the fourth to sixth after each reset rises),
       test=resets
   * - R13
     - minor
     - About 21 single-domain chains but one ``scan_in`` and one ``scan_out``.
     - ``scan_in`` and ``scan_out`` are 21-bit buses, one bit per chain.
     - scan shift simulation
   * - R14
     - serious
     - The 185 x 123 um outline leaves 0.058 um² for each logic cell, the
       size of the smallest gate.
     - Working outline from kit cell areas, recomputed from the first
       synthesis count to a core of 238.68 x 159.84 um at 51.9% (commit
       e427f5c).
     - floorplan check (utilization), sign-off placement
   * - R15
     - serious
     - The floorplan sketch stacked 117.6 um of macros in a 61.5 um half and
       left the arithmetic at about 69% local density.
     - To-scale region table with each band's macros in one row of facing
       pairs, flush with the core edge, with pin channels of 7.02 um.
     - first floorplan picture, floorplan check (orientation, keep-outs,
       utilization), sign-off macros
   * - R16
     - serious
     - Placement adds about 15%, so TAPS = 2 places about 59,000 cells and no
       TAPS reaches 50,000.
     - The estimate includes placement, the mixer shares its multipliers, and
       TAPS is set at the first count without padding or cutting. TAPS = 2
       gave 94,892 synthesized and 99,528 placed cells (commit e427f5c), so
       the planned size is corrected to about 100,000.
     - sign-off size, first synthesis and placed counts in the run table
   * - R17
     - serious
     - With the reserved M7 third as two 31-um bands, a bank under a band is
       fed sideways on M6, which drops about 12 mV of the 17.5 mV budget.
     - Bands of 64 tracks at a pitch of 192, M5 and M6 straps over every
       macro with multi-cut vias, IR checked on the first floorplan.
     - sign-off ir and grid, M7 band check
   * - S1
     - serious
     - Lane 3 arrives six words late at a restart, which is allowed. The
       release waits 52 cycles, s0 grows by 12 samples, and every update uses
       the wrong basis sample.
     - Held for the plan. The PHY sends markers at a fixed phase of the
       transmit count (MARKER_PHASE modulo 2P), and S_BASE is derived from the
       transmit count at the release, so skew does not move the pairing.
     - test=restart (pairing step 0 over twenty restarts), test=closedloop
   * - S2
     - serious
     - The link drops in mid-sweep, the LMS freezes and the sweep never ends.
       A host bank read then waits for a sweep boundary forever and blocks the
       register port.
     - Held for the plan. A bank access is served between pairs once the
       pipeline is empty, and a frozen or disabled engine is always between
       pairs. A commanded swap starts at the next pair boundary at any sweep
       position, and it starts the next sweep at p = 0. Only an automatic swap
       waits for the end of a sweep.
     - test=registers with a lane down in mid-sweep, swaps in the model
       self-test, bank access model of ``make model``
   * - S3
     - serious
     - After a cfg reset, an old bank read completes and is taken as the
       answer to a new write. A core reset before the acknowledge crosses
       makes the core repeat a write.
     - Held for the plan. After a cfg reset the port waits for the core's busy
       and acknowledge to fall. At a core reset the port completes the access
       in flight with data 0, and the core takes a new request only after
       seeing the request low.
     - test=resets (each reset alone with an access in flight)
   * - S4
     - serious
     - With a loop phase of 180 degrees every update increases the residual,
       and the coefficients run to saturation.
     - Held for the plan. A programmable rotation (RES_ROT) per carrier is
       applied to the residual before correlation.
     - test=closedloop at several loop phases, 180 degrees included, test=lms
   * - S5
     - serious
     - Permitted clock offsets move a marker's arrival by a lane cycle plus a
       synchronizer cycle. The check sees two samples of difference, freezes
       and re-latches a correct pairing.
     - Held for the plan. The check compares each marker's transmit count
       with the count expected from the release and accepts 2 samples of
       difference either way, against about 1.25 samples from the offsets and
       the synchronizer. Lost words are caught by counting P words between
       markers, and only two mismatches in a row re-latch.
     - test=restart at ±100 ppm, test=backpressure
