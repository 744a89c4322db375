Runs 36 to 40: release 1.4, the 1228.8 MHz grade
=================================================

Release 1.4 closes one layout at ``core_clk`` = 813.80 ps and signs it off
at both clock grades, under ``keflavik_dpd_1228`` (813.80 ps, logic power goal
31.5 mW) and ``keflavik_dpd`` (941.18 ps, 30.6 mW). Run 36 timed release
1.3's layout at the new clock, runs 37 to 39 judged the changes, and run 40 is
the whole sign-off of run 39's layout in both configurations with
``--record``.

Run 36: release 1.3's layout at 813.80 ps
-----------------------------------------

Run 34's routed layout was signed off under ``keflavik_dpd_1228`` with
``--only slack,power,ir,goals,sdc,constrained,clocks,electrical``, and its
failing endpoints were counted by ``scripts/failing_endpoints.py``
(``failing_endpoints_1.3_at_813.rst``). Setup at SS fails on 3,939 of
41,651 endpoints, worst -111.2 ps, total -255.6 ns. Hold at FF stays at
+5.2 ps in both modes and shift setup at +429.0 ps, since neither depends on
``core_clk``'s period.

==========  =========  ==========  ==========
Class       Endpoints  Worst (ps)  Total (ns)
==========  =========  ==========  ==========
multiplier       1975      -110.7      -144.3
port              178      -111.2       -14.3
macro             126      -103.9        -8.5
other            1660      -108.4       -88.6
crossing            0         n/a         n/a
reset               0         n/a         n/a
==========  =========  ==========  ==========

The worst path runs from ``m_axis_c3_tready`` through the output FIFO's pop
and read multiplexer to ``u_out3.m_tdata[28]`` (-111.2 ps). The LMS
accumulate misses by 103.9 ps, from ``u_lms0.u_bank.read_data[17]`` to the
register file's ``wdata_in[6]``. The injectors (1,017 multiplier endpoints),
the mixer (884 endpoints of both classes) and the LMS engines' partial products (530 other endpoints)
hold most of the total. The failures reflect release 1.3's recovery stage,
which had spent every path's slack down to about +8 ps at 941.18 ps, so every
path within 123.6 ps of a period fails by nearly the same amount and no class
stands out. Run 37 therefore judged the classes by synthesizing and placing
the same RTL at 813.80 ps.

The layout draws 28.64 mW of logic at 813.80 ps against 27.66 mW at 941.18 ps,
0.98 mW more, which is the baseline of the power goal (case G2). The static
drop on VDD is 2.54% (16.0 mV at ``u_lms1``'s register file) against the
limit of 2.5%, the baseline of case G3.

Runs 37 to 39: the judged layouts
---------------------------------

Run 37 synthesized release 1.3's RTL (commit bdd5943) with the 813.80 ps
constraints and built the layout with scan flops, clock gates, OCV and the
new uncertainty. Synthesis estimated a 77 ps miss, on the reset path from
``u_core_reset.release_stage2`` to the ``m_axis_c1_tvalid`` gate, and
placement met setup at +17.5 ps after detailed placement, with no endpoint
failing. No RTL remedy was therefore needed for the multiplier, basis or LMS
paths (case G1): moving the multipliers' stage boundaries would have cost
about 2,300 scan flops, 840 um² and 2 mW, and a faster final adder or an added
register row none of the layouts needed. The flow's own sizing and SLVT on the
long cones closed them, at 7.6% SLVT after the recovery stage.

Run 38 added the doubled M6 straps across both macro rows (commit 650d7e6):
the drop at 813.80 ps fell to 1.96%. Run 39 added the three-stage LVT
synchronizers (commit 8763042, case G5), the restructured output stage
(merged at 7ac63aa), in which ``m_axis_cK_tready`` reaches each flop through
one multiplexer level, and two fixes to the recovery stage (commit 3a97656).
Its first recovery failed on twelve pins of one rerouted net 0.2 ps over the
slew limit, its second on ``scan_out[16]``'s downsized driver 25 ps over it.
The stage now chooses changes with the slews 10 ps under the limit and keeps
every port driver.

======  ===============================  ==========  ===========  =========  ========  =============  =============
Run     Change                           Placed WNS  Utilization  Registers  SLVT (1)  Logic, 813.80  Logic, 941.18
======  ===============================  ==========  ===========  =========  ========  =============  =============
34      release 1.3, at 941.18 ps        +21.3 ps    52.7%        20,364     3.9%      28.64 (2)      27.66
37      release 1.3 RTL at 813.80 ps     +17.5 ps    52.9%        20,364     7.6%      29.35          28.39
38      doubled M6 straps                +18.7 ps    52.9%        20,364     8.4%      29.91          n/a
39      synchronizers, output stage      +18.9 ps    53.3%        20,392     8.5%      29.89          28.92 (3)
======  ===============================  ==========  ===========  =========  ========  =============  =============

Logic power is in mW at SS on the workload from sign-off's power check on the
routed layout. (1) Share of the routed layout's cells, after the recovery
stage; run 39's placement holds 16.5%. (2) Run 36. (3) ``make
stage-power-grades STAGE=final`` on run 39's layout, which gives 29.89 mW at 813.80 ps as sign-off does. At run 39's
detailed placement the same measurement gives 26.93 mW at 813.80 ps and
26.31 mW at 941.18 ps. Utilization is the detailed placer's, with the
floorplan check's window unchanged. The placed slack is the flow's, at
813.80 ps with ideal clocks. Run 39 adds 28 registers (the third
synchronizer stages) and 851 standard cells at synthesis (the output stage's
next values, held as nets).

Run 40: whole sign-off of run 39's layout
-----------------------------------------

Run 40 is the whole sign-off of run 39's layout, ``signoff run`` with
``--record`` for each configuration in turn, followed by every own check of
``make signoff`` in two make calls of their own. It renewed both
configurations' rows of ``signoff.csv``.

- ``keflavik_dpd`` (941.18 ps): SIGNOFF PASS, 29 checks passed, in 3,585 s.
  Coverage is 99.93% of lines and 99.21% of branches, and the mutants 28 of 30
  over all modules and 19 of 20 in control logic.
- ``keflavik_dpd_1228`` (813.80 ps): every check passed but four items, all on
  the locked bench's ``hostrate`` run, which fails one check at this period:
  it requires some bank access to wait over 32 ``cfg_clk`` cycles, and every
  access was acknowledged within 7. The bench item is open, and so are
  gatesim's two items (synthesized and routed netlist) and coverage and
  mutants, which need every run to pass. With the rows in ``signoff/pending``
  the configuration ends SIGNOFF OPEN. Each failing log holds that one error.

::

   keflavik_dpd_1228  PASS  slack        42 of 42 items passed
   keflavik_dpd_1228  OPEN  bench        19 of 20 items passed
   keflavik_dpd_1228  PASS  ir           2 of 2 items passed    (1.81%, 11.4 mV)
   keflavik_dpd_1228  PASS  goals        5 of 5 items passed    (logic_power_mw 29.893)
   keflavik_dpd       SIGNOFF PASS keflavik_dpd: 29 passed; not applicable: antenna,
                      rebuilt, levels, faults, record

The first run under ``keflavik_dpd_1228`` read a design file written before
``dpd_sync3`` joined the sources, so its rtl check could not elaborate the RTL.
It was stopped, the file written again by make, and the run started over.

Of the own checks, the first run of ``equiv-final-bad`` ended undecided
(exit 2) instead of finding the difference, because the buffer that it
inverted fed a deskew word whose error reached no port in the tool's search.
It now inverts a buffer before a carrier output register and ends
NOT-EQUIVALENT. ``check-mtbf-bad`` failed to fail twice, because its large
time constant was given for the RVT flop alone and its cut session counted
rows rather than synchronizers; both inputs now follow the layout. Every
other own check passed at the first run, the resolved SDCs of both grades
agreeing with their sign-off runs in every case and each power table adding
up to its sign-off's power (100.064 mW and 94.616 mW).

``.ci/run`` passed from a clean clone of commit 651b32e with an empty
environment in 1,346 s. It runs the locked bench under both configurations,
and the one under ``keflavik_dpd_1228`` ends SIGNOFF PARTIAL with the
``hostrate`` item open.

Sign-off's rtl check pairs every register with the RTL under both
configurations. Under ``keflavik_dpd`` it proves 17,866 of the 20,404
registers' next states and all 170 outputs, every clock, reset and the 678
macro inputs, and the other 2,538 compare points (multiplier products and what
they feed) rest on 64 random runs of 20,000 cycles with no difference.

Not done in these runs: sign-off's power and ir checks ran on routed layouts
(runs 36 to 38 under ``keflavik_dpd_1228``, run 40 under both), not on a clock
tree stage, and run 38's layout was not signed off under ``keflavik_dpd``.

The survivors of the mutant draw are 24 (bit 30 of the deskew release count
``u_deskew.stage2_count`` stuck at 0) and 31 (``u_regs.irq_mask[10]`` stuck
at 1) over all modules, and 110 (lane 1's head refill waiting for a pop, one
cycle late) in control logic. The draw moved with the changed sources:
release 1.3's survivors 23, 109 and 111 are not drawn.

Against run 34
--------------

==================================================  ====================  ======================  ======================
Figure                                              Run 34 (941.18 ps)    Run 40 at 941.18 ps     Run 40 at 813.80 ps
==================================================  ====================  ======================  ======================
Setup at SS, func                                   +12.4 ps              +133.4 ps               +9.8 ps
Setup at SS, shift                                  +429.0 ps             +432.8 ps               +432.8 ps
Hold at FF, func and shift                          +5.2 ps               +5.6 ps                 +5.6 ps
Failing endpoints at 813.80 ps, all classes         3,939 (run 36)        n/a                     0
Registers                                           20,364                20,392                  20,392
Cells synthesized, placed                           92,712, 106,598       94,146, 109,336         94,146, 109,336
Cell area                                           16,711 um²            17,002 um²              17,002 um²
Utilization at detailed placement                   52.7%                 53.3%                   53.3%
SLVT share of the routed cells                      3.9%                  8.5%                    8.5%
Core tree skew, insertion (macros counted)          50.4 ps, 300.6 ps     53.8 ps, 312.9 ps       53.8 ps, 312.9 ps
Lane trees skew, insertion, at most                 10.4 ps, 152.7 ps     13.4 ps, 159.6 ps       13.4 ps, 159.6 ps
Gray pointer delay, spread, at most (SS)            133.9 ps, 13.8 ps     138.7 ps, 19.2 ps       138.7 ps, 19.2 ps
Static IR drop, VDD                                 2.37%, 14.9 mV        1.68%, 10.6 mV          1.81%, 11.4 mV
Logic power, whole workload                         27.66 mW              28.92 mW                29.89 mW
Logic power, configuration phase                    6.48 mW               6.89 mW                 7.70 mW
Logic power, full traffic                           37.89 mW              39.66 mW                40.73 mW
Chip MTBF of the lane synchronizers, fixed phase    3.3 hours (2)         3.5e32 years            2.1e24 years
==================================================  ====================  ======================  ======================

The clock trees and Gray pointers do not depend on ``core_clk``'s period, so
one report serves both grades (``clock_tree_1.4.rst``,
``gray_report_1.4.rst``). Logic power in the three windows comes from ``make
stage-power-grades STAGE=final``, whose whole-run figures equal sign-off's
within 0.01 mW. (2) Release 1.3's layout at 941.18 ps with two RVT stages, from the
same check (Keflavik-DPD specification, section Synchronizer MTBF); it was
48 s at 813.80 ps. The reports of run 40 are ``worst_paths_1.4.rst`` and
``worst_paths_1.4_1228.rst``, ``power_table_1.4.rst`` and
``power_table_1.4_1228.rst``, ``sync_mtbf.rst``, the stage power reports
``stage_power_final_1.4.rst`` and ``stage_power_final_1.4_1228.rst``, and
the layout picture.
