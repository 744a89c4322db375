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

Hand-off review
===============

After runs 6 and 7 had passed sign-off, a review of what had landed (RTL,
bench, interface, constraints, flow, own scripts and run records) worked the
cases H1 to H16 below through the design by reading; it ran nothing. Each row
gives the failing case, the fix or the reason for none, and the test or run
that now covers it. The figures of the final layout come from run 12 (see the
run table).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - A register request raised in the first cfg cycles after
       ``core_rst_n`` falls, or in the first cfg cycle after a three-cycle
       core reset ends, is forwarded while the cfg side still sees the core
       up, and then completes with ``reg_rdata`` 0 when the cfg side sees it
       down, while the core never performs it. The host sees an acknowledged
       write that was not done.
     - ``dpd_bridge``: a request that the core has not taken (busy never
       seen) when it goes down is withdrawn and forwarded again once the core
       is up; only an access the core had taken ends with the abort. The core
       stays down 64 cycles after its reset, so the cfg side sees every down
       level and never takes an earlier reset for one that interrupts a
       request. The interface states the rule.
     - test=resets (214 requests swept in cfg-cycle steps across both edges
       of resets of 3, 14 and 120 core cycles; every write lands once, every
       read returns the register or the specified abort); the bench no longer
       accepts a read of 0 near a reset
   * - H2
     - serious
     - Only ``arm`` clears the capture index. A link restart after 50 pairs
       of a capture goes on at pair 50 and sets capture_done after 78 new
       pairs, mixing two alignments.
     - ``dpd_capture`` takes the deskew's realign (restart, loss of
       alignment, lane reset) and starts an armed capture again at entry 0
       with the marker pair of the next release.
     - test=realign (lane restart, lane reset and lost marker in mid-capture,
       each band; all 256 entries against the model)
   * - H3
     - serious
     - Writes are gated by the synchronized lane reset, so words at the first
       two lane edges after ``lane_rst_nK`` or ``core_rst_n`` falls are still
       written, against the interface. A marker there could complete a
       release while the lane is in reset.
     - Stopping the write at once would let an asynchronous edge reach the
       write pointer, so the write side still stops at the third edge. The
       core now takes the lane reset from the first, asynchronously cleared
       synchronizer stage and sees it within three core cycles, before such
       a word can reach the deskew, and empties every lane buffer; the
       interface states the rule exactly, with its one edge case.
     - test=lanestart (each lane's marker one and two lane edges after its
       reset falls: no release, S_BASE and RELEASE_CYCLE unchanged; each
       lane's reset just after its own lane edge and more than two core
       cycles before the release on another lane's marker: no release, which
       a first stage cleared only at the next lane edge fails)
   * - H4
     - minor
     - ``release_now`` is not qualified: a COMMAND lane_restart in the cycle
       all four heads hold markers sends the deskew to FLUSH, no pair is
       produced and aligned stays 0, yet RELEASE_CYCLE is loaded. The
       directed test then showed the same for a restart one cycle after a
       release, which cleared the release pair before it set S_BASE.
     - RELEASE_CYCLE is latched with S_BASE from the release pair, two cycles
       after the release, with the release's cycle count, so a restart, lane
       reset or loss in the release cycle or the one after leaves both. The
       interface's table of meeting requests has the row.
     - test=realign (lane 3's marker in quarter-cycle steps around a COMMAND
       lane_restart and around a lane reset; the overflow case is not
       produced)
   * - H5
     - serious
     - The bench model took the first lane word at the third lane edge after
       the release, the interface and RTL at the fifth, and no stimulus put a
       word on edges 3 to 6.
     - Model at the fifth edge; markers at edges 4, 5 and 6 after each lane
       reset and after core resets, with S_BASE, RELEASE_CYCLE and lane_lost
       checked. R12 now names that run.
     - test=lanestart
   * - H6
     - serious
     - Every single-lane reset followed a link pause, no lane was reset while
       the engines adapted, and after a core reset only ``tready`` and
       ``tvalid`` low were checked.
     - Each lane is reset with the PHY running and both engines adapting (the
       model empties the residual FIFOs), and the first carrier transfer and
       the first register access after each reset are checked at their edge.
     - test=resets, test=lanestart, test=restart
   * - H7
     - minor
     - mu, RES_ROT, LOOP_DELAY and CTRL were only written with the link
       stopped, though the interface specifies writes during adaptation.
     - The model keeps the band's state at every pair boundary inside the
       access window and keeps those that the bank reads allow.
     - test=settings (and a copy of the RTL that takes mu only at a swap
       fails it)
   * - H8
     - serious
     - The register file model returned the old word on a read and a write
       of one address, which the wrapper declares undefined, so the claim
       that the LMS schedule never collides was never checked.
     - The model drives X and raises an error on that collision; the
       single-port models leave the output unknown after a write.
     - every bench and gate-level run, each of which fails if the check
       never armed; ``make check-collision-bad`` shows the error on a forced
       collision and ``make check-collision-arm-bad`` on a check never armed
   * - H9
     - minor
     - Mutants survived the sign-off and review draws.
     - Better tests where one reaches them (H5, H6 for the reset
       synchronizer); the rest listed in the bench notes with the reason no
       short test reaches them.
     - sign-off mutants (run 12), bench notes
   * - H10
     - serious
     - The clock tree check skipped the macro clock pins, though the
       specification hangs the eight macros on the core tree: 68.9 ps of
       skew with them in run 6, not 29.4 ps.
     - Every sink of each tree is counted, macros included; the
       specification defines the skew (late arrivals at SS with the late
       derate, no common-path credit). The 80 ps limit stands.
     - clock tree check in ``make signoff`` (run 7: 69.0 ps; run 12 in the
       run table)
   * - H11
     - serious
     - The Gray pointer spread left out the clock skew between the five
       source flops and between the five first stages.
     - The report measures each bit's arrival at its first stage against
       that stage's own capture edge, early and late, at SS and FF. Each
       pointer's source flops and first stages are placed as a group.
     - Gray pointer check and the floorplan check's group bound in
       ``make signoff``; runs/gray_report.rst from run 12
   * - H12
     - serious
     - Power and IR ran at TT, fed along every M7 strap, while the targets
       stand at SS, 0.63 V.
     - Both run at SS, fed only at the crossings with an M8 grid that the
       integration notes assume and derive (pairs every 20 um; 40 um dropped
       22.8 mV at the register files). The specification states the added
       macro power and derives the strap pitches; the unfounded first-floorplan
       claim is removed.
     - sign-off power and ir (run 8 trials, run 12)
   * - H13
     - serious
     - The lane receivers had no placement region, though the specification
       relies on each lane tree staying in its strip at the west edge.
     - Each lane receiver has its own region in the west strip, found by
       instance query, and the floorplan check fails on any cell outside.
     - floorplan check (lane regions, Gray groups, lane tree extents),
       run 9 and run 12
   * - H14
     - minor
     - ``core_clk`` entered in the east half of the south edge, far from the
       macro rows and the engines, and every tree was built in one call with
       an underived skew target.
     - The flow moves ``core_clk`` on the south edge below the centroid of
       the core tree's sinks, builds the core tree below a root buffer and a
       hub at the centroid, and derives the skew target (47 ps) from the
       80 ps limit. The lane trees are built from their pins inside the lane
       regions, 100 um and more from the trunk. The specification's section
       Clock plan holds the plan. At global route it gained insertion delay,
       skew and OCV spread but no setup slack (run 9); it is kept, and run 12
       gives its routed figures.
     - run 9 (attempts at CTS and global route against run 6), run 12
   * - H15
     - minor
     - No run record named the worst paths.
     - ``make report-paths`` lists the ten worst setup endpoints at SS and
       hold endpoints at FF with start, end, slack and class.
     - record of runs 10 to 12 (``runs/10-release.rst``)
   * - H16
     - serious
     - Equivalence was proved on the placed netlist only, and sign-off's rtl
       check leaves part of the multipliers to random cycles.
     - ``make equiv-final`` proves the routed netlist that the views ship,
       with every compare point proved, and an altered copy must fail.
     - ``make signoff`` (equiv-final, equiv-final-bad; run 8 on run 7's
       netlist, run 12)

Release 1.0 review
==================

After release 1.0 (commit 5ecf353, run 12), a read-only review of what had
landed, read as chip integration reads a block before taking it, found the
cases R1 to R8. None of them changes RTL or layout, and the rebuilt database
of release 1.0 equals run 12's (see run 13 in the run table).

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
     - The integration notes' section Power connection was empty, so an
       integrator who put the top's M8 pairs 40 um apart got 3.6% of drop
       where the block's 2.37% assumes 20 um.
     - The section gives the block's M7 straps, the assumed M8 pitch, width
       and positions, the feed points of sign-off's analysis and the result
       at 30 and 40 um. Every .rst file of doc/, runs/ and the README is
       parsed with warnings as errors.
     - ``make doc-check`` in ``make test``, which also runs
       ``doc-check-bad`` on a broken file; runs 8 and 12 for the figures
   * - R2
     - minor
     - The routing script called the layout tool's own repair and wiring
       check, and the floorplan, clock tree, extraction and constraint
       reader used its own options. The scan shift harness was built by a
       simulator that the project does not name.
     - Those calls are procedures of a hook file in tools/, which the flow
       calls by name, and the harness is built with the project simulator's
       verilate command.
     - run 13 (layout equal byte for byte), ``make check-scan``,
       ``check-scan-bad``
   * - R3
     - serious
     - H3 rests on the first stage of each lane reset clearing at once, but
       mutant 19, which clears it only at the next lane edge, passed
       test=lanestart.
     - test=lanestart resets each lane 0.15 core cycles after one of its
       own edges and more than two core cycles before a release on another
       lane's marker, and requires that no release happens. A copy of the RTL
       with mutant 19 fails it at seeds 1 to 7.
     - test=lanestart; the mutants checks of runs 14 and 16
   * - R4
     - minor
     - The records named a tag that the repository lacks; the worst path
       report read hold 1.4 ps low in func and 2.8 ps high in shift against
       sign-off; run 7's and run 12's trees were given in two orders; the
       floorplan check's starting utilization and M7 share came from a log
       that was committed nowhere; antenna checking, which sign-off found not
       applicable, was missing from the list of what it did not judge; and
       the README named neither the Python packages that ``make signoff``
       needs nor its run time.
     - Release 1.0 is named by its commit, with the command that tags it.
       The worst path session reads the parasitics before the constraints,
       as sign-off does, so the port budgets count from the same registers,
       and reads the clock gate views without their enable condition, so the
       gated registers are timed in shift mode. All four worst slacks now
       equal sign-off's, and the report fails where one differs by more than
       0.1 ps. One order (skew, then insertion), an excerpt of the check's
       log in run 13's record, and the README's lists.
     - ``make report-paths`` and ``report-paths-bad``; run 13
   * - R5
     - serious
     - The resolved SDCs' read-back tolerance had been raised from 0.5 to
       1.5 ps after the shift core group missed by 1.04 ps, because one
       reference pin served all three corners.
     - One resolved SDC per mode and corner, each written in a session of
       that corner alone by the open timer, which picks sign-off's reference
       registers. The tolerance is 0.5 ps again, and every path group reads
       back within 0.05 ps.
     - ``make views-sdc-check`` and ``views-sdc-check-bad``
   * - R6
     - minor
     - The readies' budgets (425 ps out on ``s_axis_cK_tready``, 375 ps in
       on ``m_axis_cK_tready``) had no written reason. The Gray pointer
       bounds found their flops by name, so a renamed pointer would have
       fallen back to one period without a word. The exception table counted
       the pins of rows merged over both modes twice.
     - The interface's section Port timing gives both figures (a ready
       carries the figure of the other direction of its edge), which the SDCs
       and the budget table now say. The constraints stop with an error
       unless all 40 pointer bits and their 40 first stages are matched. The
       table counts each pin once.
     - ``make sdc-gray`` and ``sdc-gray-bad``; the exception table of the
       integration notes
   * - R7
     - minor
     - The bank model's collision check armed without a word, so a run in
       which it never armed passed unseen.
     - Each bank model prints a line when its check arms and fails the run
       if it never did.
     - every bench and gate-level run; ``make check-collision`` and
       ``check-collision-arm-bad``
   * - R8
     - minor
     - The simulation rules held long shell recipes, and the clock tree
       script explained routine steps in sentences.
     - The recipes call short scripts, and the clock tree script keeps
       comments only where a step is unusual.
     - run 13 (layout equal byte for byte)

ECO 1 review
============

ECO 1 (release 1.1) holds host bank accesses off a filling residual FIFO. Its
rule was first specified as an admission of the access while the FIFO holds at
most a limit; cases E1 and E2 came up while it was specified, and a reviewer
who had no part in the change then worked the specification and interface
through the cases E3, E4 and E6 to E12 with the schedule model. Case E5 came
up in the model while E3 and E4 were fixed. Each row gives the failing case,
the fix and what covers it. The schedule calculation is ``python3 -m
model.host_wait``, whose self-tests run in ``make test-model``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The engine's request is a one-cycle pulse of the register block, so
       an access that found the FIFO above the limit in that cycle was lost,
       no acknowledge came, and the register port hung.
     - The engine keeps such a request in ``host_waiting`` and admits it in
       the first cycle with room.
     - test=hostrate (accesses that wait longer than 32 ``cfg_clk`` cycles
       and are acknowledged)
   * - E2
     - serious
     - A first count gave a limit of three pairs. An access admitted one
       cycle after a pair started and two sweep positions before an automatic
       swap holds pairs off for 56 cycles, and words up to 6 cycles late on
       their lanes then let eight pairs in while two leave.
     - The limit is derived from that worst phase, with the FIFO's push
       latency and the lanes' spread.
     - the schedule calculation (a limit of three drops pairs)
   * - E3
     - serious
     - A COMMAND swap 90 to 300 cycles after the acknowledge of back-to-back
       bank reads at a swap interval of two sweeps adds a second 20-cycle
       stop to a FIFO that the access had filled to eight pairs, and a pair
       is dropped (199 of 1,200 simulated host programs).
     - A COMMAND swap is admitted by the same rule as an access and waits in
       ``command_waiting`` until the FIFO has room.
     - the schedule calculation (read, command, read at every interval);
       test=hostrate, whose 48 COMMAND swaps at the minimum swap interval
       wait for room and overflowed the FIFO without the rule at release 1.1
       (runs 19 and 20)
   * - E4
     - serious
     - The interface lets a lane's valid be high in consecutive lane cycles,
       and the elastic buffers budget one word early, but the limit assumed
       words that never come early. Two words one lane cycle early after an
       access admitted at two pairs fill the FIFO to nine.
     - The limit is derived with words up to 5 core cycles early and 6 late,
       which gives a rise of seven and a limit of one pair
       (``HOST_LEVEL_LIMIT``).
     - the schedule calculation with early, spread and paced arrivals
   * - E5
     - serious
     - With a limit of one, an access and a COMMAND swap that waited were
       admitted in the same cycle while an automatic swap was due. The
       access, the automatic swap and the commanded swap then ran back to
       back, no pair started for 52 cycles, and pairs were dropped.
     - A COMMAND swap that is pending when any swap starts is served by that
       swap (one swap and one swap_done; release 1.0 gave two swaps), which
       brings the worst rise to seven.
     - model self-tests of the merge; the schedule calculation (no drop over
       8 seeds of 12,000 cycles at every interval)
   * - E6
     - minor
     - The limit was derived at TAPS = 2 only, while ID reports TAPS and the
       RTL accepts 2 to 4. At TAPS = 3 and 4 a request raises the level by
       eight or more.
     - The specification states that the rule, the limit and the waits hold
       for TAPS = 2, the built configuration, and gives the rises at 3 and 4.
     - the schedule calculation
   * - E7
     - minor
     - The outcome of a COMMAND swap that meets a due automatic swap waiting
       for the drain was not stated.
     - It is served by that swap (E5), and the table of meeting requests has
       the row.
     - model self-tests; test=hostrate issues COMMAND swaps among automatic
       swaps but, with the model off, does not judge the merge
   * - E8
     - minor
     - "Taken" meant the bridge's acceptance in Resets and the engine's step
       in the new rule, so a core reset during a wait read two ways.
     - The engine's step is "admitted", and "taken" keeps the bridge's
       meaning.
     - the documents
   * - E9
     - minor
     - A stopped engine's waits of 6 and 4 cycles hold only once the FIFO
       has drained; after a slip freeze or a link that stops, a read waited
       up to 112 cycles. Which pairs a slip freeze discards was not stated.
     - The specification gives both, and the waits from a full FIFO.
     - the schedule calculation
   * - E10
     - minor
     - At short swap intervals many swaps can fall between the I and Q halves
       of one word, which the table of meeting requests did not say.
     - The row says so, and that a consistent read of either page needs
       lms_enable cleared first.
     - the documents
   * - E11
     - minor
     - The Murphi bank model holds at most one waiting pair, so it never
       checks a swap that overtakes a waiting access, or liveness.
     - The specification's section Protocol models says so; the schedule
       calculation covers both.
     - the schedule calculation
   * - E12
     - minor
     - The wait table assumed a request gap that was never derived, and the
       first access after a register port reset comes sooner.
     - The gap (at least 55 core cycles) is derived, and the table excludes
       that first access, which the driver time-out of twice the bound
       covers.
     - the documents

Power recovery review
=====================

Release 1.3 cuts the power of the block's own logic with inferred clock gates,
gated pipeline stages, a rebuilt clock tree and a recovery stage after routing.
The plan of that work was read before it began, and the reading found the
cases Q1 to Q3. Each row gives the failing case, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - serious
     - Gating u_delay0's ``macro_addr``, ``macro_wdata`` and ``rdata`` leaves
       only ``macro_ce`` and ``macro_we`` ungated. The clock tree stage hung
       each macro on the leaf net that carries most of the registers at its
       pins and climbed only through buffers' A pins, so the macro would end
       up behind a new gate, or the stage would stop with "no buffer above
       it". Clocked only after a request, the macro loses the second word of
       every delay-line write pair, never performs a lone LMS read, and loses
       the 128 zeroing writes after a core reset.
     - Every macro clock pin stays on the ungated core tree. The clock tree
       stage climbs past a clock gate through its clock pin and hangs the
       macro on a net above the topmost gate.
     - The clock tree report fails on a macro clock pin with a clock gate
       above it (``check-tree``), and ``check-tree-gated-bad`` shows it
       failing on a layout with u_capture0's clock moved behind a gate.
       Sign-off's gate-level run of the bench on the routed netlist.
   * - Q2
     - serious
     - Slots run in 64% of the workload run, and for about 8 us none runs
       while coefficients load. Gating the pipeline stages saves about 2 mW
       there but about 0.4 mW in full traffic, where a stage's gate passes
       93% of edges and a small group costs more than it saves. The 15% goal
       could then be met by the configuration phase alone.
     - Logic power is measured over the 14 us of full traffic too, before
       and after, and published beside the goal's figure. A pipeline gate is
       kept only where it saves power in full traffic. The record and the
       README say whether the goal is met in full traffic as well.
     - Release 1.3's power record (``runs/28-release-1.3.rst``), with both
       figures.
   * - Q3
     - minor
     - The plan's class table added up to 37.06 mW against 36.09 mW, because
       it counted leakage twice and left out the clock gates.
     - The figures are the power table's four classes.
     - None needed.

1228.8 MHz grade review
=======================

Release 1.4 closes one layout at ``core_clk`` = 813.80 ps and signs it off at
both clock grades. The plan of that work was read before it began, and the
reading found the cases G1 to G5. Each row gives the failing case, the fix and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Moving every multiplier's stage boundary into the compression holds
       each stage-1 result as two rows, about 2,300 more scan flops
       (840 um², 2 mW). Starting utilization goes from 51.2% to about 53.4%
       against the floorplan check's 53.5%, and with SLVT at 20% (0.9 mW of
       leakage) the 941.18 ps grade lands at 30.5 to 31 mW against its
       30.6 mW goal.
     - Each remedy is costed in register bits, area and power at both clocks
       before it is chosen, and every judged layout records its
       utilization and its logic power at both clocks. Release 1.3's RTL,
       synthesized and placed at 813.80 ps, already met placed setup, so no
       stage boundary moved. The registers added are the 28 third
       synchronizer stages, and the output stage adds logic but no register.
     - The judged layouts' table in release 1.4's run record
       (``runs/36-release-1.4.rst``). The floorplan check and both power
       goals on the release layout.
   * - G2
     - serious
     - A goal of 33.0 mW scales the whole clock tree and every register with
       the clock, but 17,788 of 20,364 registers sit behind gates that open at
       the sample rate. The configuration phase, with the pipeline gates shut,
       draws 6.48 mW with 0.62 mW leakage, so the clock-driven part is at most
       5.9 mW and the rise at most 0.9 mW.
     - The 1228.8 MHz grade's goal is 30.6 + 0.9 = 31.5 mW.
     - Release 1.3's layout timed at 813.80 ps (run 36): 28.64 mW against
       27.66 mW at 941.18 ps, a rise of 0.98 mW. Sign-off's power check in
       both configurations.
   * - G3
     - serious
     - The macros' Liberty views charge about 1.35 pJ per clock edge whatever
       the enables, and the drop has sat at 2.37% at a register file since
       release 1.0. At 1228.8 MHz a register file draws about 12.75 mW
       instead of 11.86 mW, and the drop reaches about 2.54% against 2.5%.
     - The grid below M7 doubles its M6 straps across both macro rows, each
       with a register file, from the first floorplan. M7's straps and the
       reserved bands stay as they are.
     - Run 36 measured 2.54% on release 1.3's layout at 813.80 ps, and run
       38 1.96% with the doubled straps. Sign-off's ir check in both
       configurations.
   * - G4
     - serious
     - The SDC bounds ``core_rst_n`` by a literal 941.18 ps. At 813.80 ps a
       reset path from the south pins to the ``tready`` and ``tvalid`` gates
       on the north and east edges can take longer than a period and still
       pass, so a transfer could complete on the edge after reset is
       asserted.
     - Every reset pin's bound is read from its clock's period, and each
       configuration sets ``core_clk``'s period and uncertainty through the
       one variable ``CORE_CLK_PERIOD_PS``.
     - The resolved SDCs of both grades, in which every reset pin's bound
       equals its clock's period, read back against each configuration's
       sign-off (``views-sdc-check``).
   * - G5
     - serious
     - A lane clock at nominal frequency is exactly ``core_clk``/5, so a
       core-side synchronizer can sample a Gray pointer bit or marker at a
       fixed phase. If that phase lies in the flop's aperture, every
       transition is metastable, with 127 ps less resolution time than at
       941.18 ps. The restart run and the Gray report measure delay and
       spread only.
     - The synchronizer MTBF is computed at SS for the fixed-phase case from
       the flop's characterized time constant and aperture, against the
       bound in the specification (section Synchronizer MTBF). Two RVT
       stages gave 48 s, so the 28 lane-to-core synchronizers take three
       LVT stages.
     - ``check-mtbf`` on the routed layout and ``check-mtbf-bad``. The bench
       on the final RTL.
