Keflavik-DPD release 1.3
========================

Release 1.3 is the power recovery of release 1.2: the same function, bench,
footprint and clock plan, with the block's own logic at 27.66 mW at SS on the
workload run, under the goal of 30.6 mW (``runs/28-release-1.3.rst``). It is
commit 657a441, which run 35 below ran from a clean checkout, and ``git tag
-a v1.3 657a441`` makes its tag. Sign-off's verdict is SIGNOFF PASS with
nothing open, the goal included, and every own check passed.

Run 35
------

Run 35 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 657a441, in a folder beside the locked testbench and limits, so that
sign-off's lock check compared ``tb/`` and the limits with them. The command
ran on 15 cores with 47 GB and six jobs for the sign-off. It built the layout
from the committed files, signed it off against the record of run 34, and ran
the project's own checks. It took 7,046 s (117 minutes), of which sign-off
took 3,475 s (58 minutes). The final DEF (118,483,955 bytes, sha256
6e050707…) and the routed netlist (sha256 15d2e86c…) are equal to run 34's,
built on commit ea527a7; the commits between them change records and
documentation only.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  slack        42 of 42 items passed, 1127 s
   PASS  power        8 of 8 items passed, 1875 s
   PASS  rtl          7 of 7 items passed, 2341 s
           note: not a full proof: 2536 of 61880 compare points rest on 20000 random cycles (...)
   PASS  ir           2 of 2 items passed, 2888 s
   PASS  clocks       40 of 40 items passed, 3135 s
   PASS  drc          3 of 3 items passed, 3142 s
   PASS  gatesim      24 of 24 items passed, 3189 s
   PASS  mutants      2 of 2 items passed, 3475 s
           note: survivor 23 (all): ... u_deskew.stage2_count
           note: survivor 31 (all): rtl/dpd_regs.sv:193: u_regs.irq_mask[10] stuck at 1 in 'sticky & irq_mask', in the logic of u_regs.irq
           note: survivor 109 (control): ... u_lane_rx1.load
           note: survivor 111 (control): ... u_delay1.cross_index
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=93.354 ... setup_slack_ns=0.012357 hold_slack_ns=0.005235 ... logic_power_mw=27.659
   SIGNOFF PASS keflavik_dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals check::

   logic_power_mw pass 27.659 (at most 30.6)

The own checks, each with its bad input:

::

   FLOORPLAN CHECK PASSED
   flow: the bad layout failed as expected
   flow: the recovery failed as expected
   flow: the recovery failed as expected
   gray: PASS, report in build/checks/gray_report.rst, 218 s
   checks: the Gray pointer report failed as expected
   tree: SS core_clk 18038 registers and 10 macro pins, insertion 300.6 ps, skew 50.4 ps, pass
   tree: PASS, report in build/checks/clock_tree.rst, 172 s
   checks: the clock tree report failed as expected
   checks: the clock tree report failed as expected
   scan: 21 passed, 0 failed
   scan: the swapped listing failed as expected
   xcheck: the run without cfg_rst_n failed as expected
   collision: the colliding access failed as expected
   collision: the run without an idle edge failed as expected
   [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
   equiv: the altered netlist failed as expected
   views: the resolved SDCs agree with sign-off within 0.5 ps in 8 cases
   views: the SDC without the bound failed as expected
   74 passed in 47.18s
   power: PASS, table in build/checks/power_table.rst, 28 s
   checks: the power table failed as expected
   units: all 13 runs ended as required in 25.8 s
   units: every bad copy failed as expected
   signoff: the layout passed sign-off and every own check

The two ``flow: the recovery failed as expected`` lines are the recovery
stage's bad inputs (``flow-recover-bad``, ``flow-recover-limits-bad``); the
second clock tree failure is the layout with a macro clock pin behind a gate
(``check-tree-gated-bad``).

Sign-off's rtl check
--------------------

On release 1.3's fresh synthesis, with its 327 clock gates, sign-off's rtl
check pairs every register with the RTL and passes. It proved 17,840 of the
20,376 registers' next states, all 170 outputs, the clocks and edges and the
resets of 20,328 registers and all 678 macro inputs. The other 2,536 compare
points (the multipliers' product registers and the registers that they feed)
rest on 64 random runs of 20,000 cycles with no difference, as its note says.
It compares with ``scan_en`` at 0, where every gate's test enable is low.

Figures
-------

The figures are run 35's and equal run 34's record. The README's table gives
them against releases 1.0 and 1.2, and ``runs/28-release-1.3.rst`` against
release 1.2 by class, unit and window.

======================================== ===============================
Figure                                   Release 1.3 (run 35)
======================================== ===============================
Logic power at SS, workload run          27.66 mW (goal: 30.6 mW)
Power at SS, workload run                93.35 mW
Setup at SS, func and shift              +12.4 ps, +429.0 ps
Hold at FF, func and shift               +5.2 ps, +5.2 ps
Core tree skew and insertion at SS       50.4 ps, 300.6 ps
Lane trees skew and insertion, at most   10.4 ps, 152.7 ps
Gray pointer delay and spread, at most   133.9 ps, 13.8 ps (SS)
IR drop at SS, VDD and VSS               2.37% (14.9 mV), 1.86% (11.7 mV)
Coverage of lines and branches           99.9% (1,398 of 1,399), 99.3% (735 of 740)
Mutants caught, all and control logic    28 of 30, 18 of 20
Placed cells, cell area                  106,598, 16,711 um2
Frozen check against the footprint       ports, pins, pin order and
                                         outline, 0 changes
======================================== ===============================

The IR drop equals release 1.2's to the tenth of a millivolt: its worst
point on each rail lies at an LMS engine's register file
(``u_lms1.u_bank.u_macro`` for VDD, ``u_lms0.u_bank.u_macro`` for VSS), whose
current is the macros' fixed figure, which release 1.3 does not change.

Mutants
-------

The draw depends on the netlist, and release 1.3's changed units shift it:
release 1.2's mutant 24 (a bit of the crossband mixer's gain stage) is no
longer drawn, and mutant 31 is new. The survivors are:

- 23 (all), bit 30 of a transmit count in the deskew, as in release 1.2.
- 31 (all), bit 10 of ``IRQ_MASK`` (the slip interrupt) stuck at 1 in the
  interrupt's AND. The register file is unchanged since release 1.2. The
  only run with slips (``backpressure``, 20) enables the slip interrupt
  alone, and the runs that mask it (``swap``, ``hostrate``, 0x030) have no
  slip, so a mask bit stuck at 1 never changes ``reg_irq``.
- 109 and 111 (control), release 1.2's 106 and 108 under new numbers.

No survivor lies in the clock gates' logic, so none is one that the gating
makes invisible. ``tb/README.rst`` gives each reason.

Continuous integration
----------------------

``.ci/run`` passed on commit c7b6d12, which differs from 657a441 in records
and integration notes only, in 1,080 s, and with an empty environment (only
``PATH``, and a ``HOME`` that does not exist) on commit 72ca43f, which adds
this record, in 1,211 s.

What was not checked
--------------------

- DRC ran on the deck's default sample of 85 of the 425 windows. LVS traces
  metal and vias only, and antenna rules do not exist in the kit.
- The macros' timing and power rest on their typical-only views, so the
  macro power and the IR drop are estimates.
- ``make stage-power``, which gave the configuration and traffic windows of
  runs 28 and 34, is not part of ``make signoff`` and did not run in run 35.
- The unit comparison (``check-units``) runs the bench's stimuli at seed 1,
  with ``scan_en`` low and TAPS = 2.
