Runs 41 and 42: the swap interval and the register request synchronizer
========================================================================

Release 1.4's candidate (commit 09d6c31, the layout of run 39) had two design
faults. An LMS_CFG write that set swap_sweeps could start an automatic swap on
a disabled or frozen engine, and the register request crossed into
``core_clk`` through two RVT stages that no check timed. Both mends change
inputs of the layout, so run 41 built a new layout from RTL and run 42 signed
it off under both configurations and ran every own check.

The swap interval
-----------------

``dpd_lms`` compared the sweeps counted since the last swap with swap_sweeps
in every cycle. A write that brought swap_sweeps to or below the count made a
swap due at once, and a stopped engine, whose pipeline is empty, started it.
The due condition is now taken only in the cycle that ends a sweep, in the RTL
and in the schedule model (``model/schedule.py``). The locked testbench's swap
run writes swap_sweeps 2 to disabled and to frozen engines stopped in
mid-sweep. On commit 09d6c31 it fails at both grades::

   ERROR 20557370 ps: swap_sweeps 2 written to disabled engines started a swap (STATUS 0x002d0000, then 0x001d0300)
   ERROR 22981370 ps: swap_sweeps 2 written to frozen engines started a swap (STATUS 0x001e0000, then 0x002e0300)

With the mend every bench run passes at 941.18 ps. At 813.80 ps the swap run
passes its new step and ends only on the ``hostrate`` check that stays open
(the README's section What is closed and what is open). A model test
(``test_swap_interval_written_to_a_stopped_engine_waits_for_a_sweep``) fails on
the earlier schedule model and passes on the new one, and the model's
self-test passes (75 tests). The host wait calculation was not run again. A
running engine reaches its swap count only at the end of a sweep in both
forms, so its figures cannot change.

The register request synchronizer
---------------------------------

``check-mtbf`` timed only the lane receivers' synchronizers. It now lists every
register pin of ``core_clk`` that a register of another clock or an input timed
on another clock reaches, 210 on this design, and fails on any that is neither
a synchronizer's first stage (29) nor a held word (181: the register port's
access and the lane buffers' words), and on a synchronizer that it did not
time. The request level from ``cfg_clk`` is rated at the random-phase rate,
with one change every ``cfg_clk`` cycle. Run 39's layout was rebuilt from
commit 09d6c31 (final DEF sha256 ee992d12…, equal to run 39's), and the new
check fails on it::

   mtbf: 1228.8 MHz: 29 synchronizers, least resolution 630.1 ps, worst u_bridge u_request_sync 1.17e-01 years (3.7e+06 s)
   mtbf: FAIL 1228.8 MHz chip MTBF 2.93e-02 years (9.25e+05 s) is under the bound of 2.0e+07 years, short by a factor of 6.82e+08
   mtbf: FAIL 1062.5 MHz chip MTBF 8.23e+00 years is under the bound of 2.0e+07 years, short by a factor of 2.43e+06

The first attempt gave the request three LVT stages (``dpd_sync3``), which
reached a routed layout with a resolution time of 1,331 ps on the request
and a chip MTBF of 5.6 x 10^24 years at 1228.8 MHz. The extra core cycle moved
every register access against the cfg_clk edges, and the locked bench's
``resets`` run then failed at 813.80 ps, differently in the two simulators.
Under sign-off's simulator a write raised 6.2 ns before a core reset was
taken before the reset and cleared by it, which the bench judges as never
taken, because that simulator lets the port sample ``reg_req`` at the
``cfg_clk`` edge at which the bench raises it. Under the project's
simulator the same run passed that step but ended with one reference model
decision that the bench could not resolve (a lane marker written close to the
end of a lane reset). Two LVT stages keep the handshake's timing, so the
request's resolution time stays one hop. At 813.80 ps that hop has
665.3 ps of slack on run 41's layout, and the random-phase rate gives
the block 1.3 x 10^9 years against the bound of 8.0 x 10^7, so the
request keeps two stages, both on ``SDFHx1_ASAP7_75t_L``.

Run 41: the layout
------------------

The second attempt's power recovery failed on a new slew violation:
``scan_out[17]``'s port buffer, a BUFx4 at its chain's last flop 292 um from
the pin, came out at 348.9 ps against the limit of 320 ps after the
recovery's routing. Each scan output now takes a BUFx8 that later sizing
leaves alone. Run 41 is the layout of commit e350263.

======  ===========================================  ==========  ============  ===========  =========  ========
Run     Layout                                       Placed WNS  Routed setup  Utilization  Registers  SLVT (1)
======  ===========================================  ==========  ============  ===========  =========  ========
39      release 1.4 candidate (commit 3a97656)       +18.9 ps    +5.3 ps       53.3%        20,392     8.5%
41a     three LVT request stages                     +16.7 ps    +7.0 ps       n/a          20,393     n/a
41b     two LVT request stages, BUFx4 scan outputs   +26.8 ps    recovery      n/a          20,392     n/a
                                                                 failed
41      two LVT request stages, BUFx8 scan outputs   +19.2 ps    +7.4 ps       53.4%        20,392     8.1%
======  ===========================================  ==========  ============  ===========  =========  ========

Slacks are the flow's own, at 813.80 ps: after detailed placement with ideal
clocks and after the final stage with extracted wires. (1) Share of the
routed layout's cells, from the floorplan check of the final stage. Run 41
synthesizes 94,532 cells (94,146 in run 39), and its global route has no
overflow. Its final DEF has sha256 b4d746b6….

Run 42: whole sign-off
----------------------

Run 42 is ``make signoff`` on run 41's layout: the whole sign-off with
``--record`` under ``keflavik_dpd_1228`` and then ``keflavik_dpd``, which
renewed both configurations' rows of ``signoff.csv``. The own checks ran in
make calls of their own beside the second sign-off, and the ones that read
its results ran again after it.

- ``keflavik_dpd_1228`` (813.80 ps): every check passed but four items, all on
  the locked bench's ``hostrate`` run, in 5,393 s. The bench item is open, and
  so are gatesim's two items and coverage and mutants, which need every run to
  pass. Each of the ten failing logs (RTL, and the synthesized and routed
  netlists from every start) holds the one error ``no bank access waited for
  room in the residual FIFO``, and the swap run's new step passed in all of
  them. With the rows in ``signoff/pending`` the configuration ends SIGNOFF
  OPEN.
- ``keflavik_dpd`` (941.18 ps): SIGNOFF PASS, 29 checks passed, in 5,802 s.
  Coverage is 99.93% of lines and 99.21% of branches, and the mutants 28 of 30
  over all modules and 19 of 20 in control logic. The survivors are 24 and 31
  over all modules, as in run 40, and 111 in control logic (lane 1's head
  refill waiting for a pop, run 40's 110), each with its reason in
  ``tb/README.rst``.

::

   keflavik_dpd_1228  PASS  slack        42 of 42 items passed  (setup +10.4 ps, hold +4.8 ps)
   keflavik_dpd_1228  OPEN  bench        19 of 20 items passed
   keflavik_dpd_1228  PASS  ir           2 of 2 items passed    (1.81%, 11.4 mV)
   keflavik_dpd_1228  PASS  goals        5 of 5 items passed    (logic_power_mw 30.038)
   keflavik_dpd_1228  SIGNOFF OPEN keflavik_dpd_1228 (not signed off): 25 passed; open: bench,
                      coverage, mutants, gatesim
   keflavik_dpd       PASS  slack        42 of 42 items passed  (setup +134.0 ps, hold +4.8 ps)
   keflavik_dpd       PASS  ir           2 of 2 items passed    (1.68%, 10.6 mV)
   keflavik_dpd       PASS  goals        5 of 5 items passed    (logic_power_mw 29.059)
   keflavik_dpd       SIGNOFF PASS keflavik_dpd: 29 passed; not applicable: antenna,
                      rebuilt, levels, faults, record

The worst setup path at 813.80 ps now runs from ``u_slot.x[20]`` to
``u_basis3.u_power_square.square[18]`` (+10.4 ps), and the ``core_rst_n``
bound to the ``s_axis_c0_tready`` gate has +22.8 ps. Sign-off's rtl check
proves 17,869 of the 20,404 registers' next states, and the other 2,535
compare points rest on 64 random runs with no difference.

Two own checks failed to fail on their bad inputs at the first run and were
made stronger. ``flow-recover-limits-bad`` changed every cell that the
recovery may change and broke setup but no slew, capacitance or fanout limit,
since the scan outputs' buffers are now kept BUFx8. The bad input now judges
the changes against a slew limit of 100 ps, and the recovery fails on both
(0 to 98,487 violations). ``equiv-final-bad`` found no BUFx2 before
``u_out0.m_tdata`` in this netlist. It now takes a buffer of any drive before
any carrier output register (``hold13787``), and the proof ends
NOT-EQUIVALENT. ``check-units`` compared the changed units with release
1.2's copy, which still starts a swap on a swap_sweeps write, and failed on
the swap run (123,515 differences in ``u_lms0``). The copy now takes that
mend as a patch (``tests/units/release12_swap_due.patch``), and all 13 runs
pass. These three checks passed when run again, and their bad inputs
failed. Every other own check passed at the first run, the resolved SDCs of
both grades agreeing with their sign-off runs and ``check-mtbf`` passing at
both grades.

Against run 40
--------------

==================================================  ======================  ======================  ======================  ======================
Figure                                              Run 40 at 941.18 ps     Run 42 at 941.18 ps     Run 40 at 813.80 ps     Run 42 at 813.80 ps
==================================================  ======================  ======================  ======================  ======================
Setup at SS, func                                   +133.4 ps               +134.0 ps               +9.8 ps                 +10.4 ps
Setup at SS, shift                                  +432.8 ps               +436.1 ps               +432.8 ps               +436.1 ps
Hold at FF, func and shift                          +5.6 ps                 +4.8 ps                 +5.6 ps                 +4.8 ps
Registers                                           20,392                  20,392                  20,392                  20,392
Cells synthesized, placed                           94,146, 109,336         94,532, 109,818         same as at 941.18 ps    same as at 941.18 ps
Cell area                                           17,002 um²              17,072 um²              17,002 um²              17,072 um²
SLVT share of the routed cells                      8.5%                    8.1%                    8.5%                    8.1%
Core tree skew, insertion (macros counted)          53.8 ps, 312.9 ps       46.6 ps, 313.6 ps       same                    same
Lane trees skew, insertion, at most                 13.4 ps, 159.6 ps       10.7 ps, 153.3 ps       same                    same
Gray pointer delay, spread, at most (SS)            138.7 ps, 19.2 ps       136.6 ps, 20.3 ps       same                    same
Static IR drop, VDD                                 1.68%, 10.6 mV          1.68%, 10.6 mV          1.81%, 11.4 mV          1.81%, 11.4 mV
Logic power, whole workload                         28.92 mW                29.06 mW                29.89 mW                30.04 mW
Synchronizer chip MTBF, every synchronizer          8.2 years (1)           4.9e12 years            0.029 years (1)         3.3e8 years
==================================================  ======================  ======================  ======================  ======================

(1) ``check-mtbf`` as it is now, on run 39's layout rebuilt from commit
09d6c31, which run 40 signed off; the request synchronizer sets both figures.
The clock trees and Gray pointers do not depend on ``core_clk``'s period. The
reports of run 42's layout are ``sync_mtbf.rst``, ``clock_tree_1.4.rst``,
``gray_report_1.4.rst``, ``power_table_1.4.rst`` and
``power_table_1.4_1228.rst``, and the layout picture.

Not done in these runs: ``make stage-power-grades`` and the worst path
reports were not run on run 41's layout, so ``stage_power_final_1.4*.rst``
and ``worst_paths_1.4*.rst`` remain run 40's. The release run from a clean
checkout was not made. The views were built by ``views-sdc-check``, and the
integration notes' pin and exception tables, generated from them, equal run
40's.
