Keflavik-DPD release 1.2
========================

Release 1.2 is ECO 1's host access rule in the source, implemented from RTL on
release 1.0's footprint (``runs/21-release-1.2.rst``). It is commit
a79f6f4, which run 26 below ran from a clean checkout, and ``git tag -a v1.2
a79f6f4`` makes its tag. Sign-off's verdict is SIGNOFF PASS with nothing open,
and every own check passed.

Run 26
------

Run 26 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit a79f6f4, in a folder beside the locked testbench and limits, so that
sign-off's lock check compared ``tb/`` and the limits with them. The command
runs on 15 cores with 47 GB and uses six jobs for the sign-off. It built the
layout from the committed files, signed it off against the record of run 24,
and ran the project's own checks. It took 6,333 s (106 minutes), of which sign-off took 54 minutes. The final DEF
(120,212,951 bytes, sha256 2f769c57…) and the routed netlist (sha256
a37c4e53…) are equal to run 24's and run 25's.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 128 s
   PASS  slack        42 of 42 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 2228 s
   PASS  rtl          7 of 7 items passed, 2636 s
           note: not a full proof: ... compare points rest on 20000 random cycles
   PASS  clocks       40 of 40 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 3208 s
           note: survivor 23 (all): ... u_deskew.stage2_count
           note: survivor 106 (control): ... u_lane_rx1.load
           note: survivor 108 (control): ... u_delay1.cross_index
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keflavik_dpd: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, each with its bad input:

::

   flow: the bad layout failed as expected
   gray: PASS, report in build/checks/gray_report.rst, 213 s
   checks: the Gray pointer report failed as expected
   tree: PASS, report in build/checks/clock_tree.rst, 178 s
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
   power: PASS, table in build/checks/power_table.rst
   checks: the power table failed as expected
   signoff: the layout passed sign-off and every own check
   release run exit 0 in 6333 s

Run 25
------

Run 25 is the same command on commit 044d09b, which differs from a79f6f4 only
in a sentence of the review table. It ran in a folder with no locked testbench
beside it, so sign-off's lock check was not applicable and compared nothing::

   N/A   lock         there is no ../shared/lock, so nothing was compared

Every other check passed, with SIGNOFF PASS, and every own check passed, in
5,731 s. Run 26 repeats it with the lock compared.

Figures
-------

The figures are run 26's and equal run 24's record. The README's table gives
them against releases 1.0 and 1.1.

======================================== ===============================
Figure                                   Release 1.2 (run 26)
======================================== ===============================
Setup at SS, func and shift              +22.8 ps, +416.1 ps
Hold at FF, func and shift               +7.3 ps, +7.3 ps
Core tree skew and insertion at SS       32.8 ps, 282.5 ps
Gray pointer delay and spread, at most   142.3 ps, 21.6 ps (SS)
IR drop at SS, VDD and VSS               2.37% (14.9 mV), 1.86% (11.7 mV)
Power at SS, workload run                101.8 mW
Coverage of lines and branches           99.9% (1,365 of 1,366), 99.3% (722 of 727)
Mutants caught, all and control logic    29 of 30, 18 of 20
Placed cells, cell area                  108,020, 16,928 um2
Frozen check against the footprint       ports, pins, pin order and
                                         outline, 0 changes
======================================== ===============================

Sign-off's rtl check proved 17,839 of the 20,376 registers' next states
and every output, clock, reset and macro input. The other points rest on 64
random runs of 20,000 cycles with no difference, as its note says.

Continuous integration
----------------------

``.ci/run`` with an empty environment (only ``PATH``, and a ``HOME`` that
does not exist) passed on commit 044d09b in 983 s and on a79f6f4 in 1,173 s.

What was not checked
--------------------

- DRC ran on the deck's default sample of 85 of the 425 windows. LVS traces
  metal and vias only, and antenna rules do not exist in the kit.
- The macros' timing and power rest on their typical-only views.
- The checks of ``hostrate`` on release 1.0's RTL and without the COMMAND
  room condition were retired with the ECO stage and did not run.
