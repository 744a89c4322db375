Keflavik-DPD release 1.1
========================

Release 1.1 is ECO 1 (``runs/15-eco1.rst``) on release 1.0's routed
database. Its layout has not changed since commit 3723c26, and its bench since
commit cf3fcee, which makes COMMAND swaps wait for room too. The repository
holds no tag for it: release 1.1 is commit 9ac8177, which run 20 below
ran from a clean checkout, and ``git tag -a v1.1 9ac8177`` makes its tag. Sign-off's verdict on it is
SIGNOFF FAIL, on one check that stands as a ``tool:`` row in
``signoff/pending``. Release 1.1 is therefore not signed off by the sign-off
command.

Run 16
------

Run 16 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 96affef. The command runs on 15 cores with 47 GB and uses six jobs for
each sign-off. It built release 1.0 and ECO 1 from the committed files, signed
both off, and ran the project's own checks on both. The whole command took
7,801 s (130 minutes). The final DEF and routed netlist of both layouts were
equal byte for byte (``cmp``) to those built earlier the same day in another
build folder. Release 1.0's were also equal to a rebuild of commit 5ecf353
(final DEF 120,706,123 bytes, sha256 6a61639c…; netlist sha256 bef821f3…).
ECO 1's final DEF is 120,809,246 bytes (sha256 9da19ec3…).

Release 1.0's sign-off, compared with the record of run 10:

::

   PASS  rtl          7 of 7 items passed, 1746 s
   PASS  gatesim      24 of 24 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2501 s
           note: survivor 23 (all): ... u_deskew.stage2_count
           note: survivor 107 (control): ... u_lane_rx1.load
           note: survivor 109 (control): ... u_delay1.cross_index
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keflavik_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1's sign-off, compared with the record of run 15:

::

   PASS  equiv        6 of 6 items passed, 872 s
   PASS  frozen       7 of 7 items passed, 1329 s
   PASS  gatesim      24 of 24 items passed, 2279 s
   PASS  ir           2 of 2 items passed, 2339 s
   PASS  drc          3 of 3 items passed, 2491 s
   FAIL  rtl          5 of 6 items passed, 2550 s
           fail registers: 2 of 20375 registers' next states differ from the RTL: u_lms0.product[0][31], u_lms0.product[0][32] [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2638 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL keflavik_dpd_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Outside ``--release`` the pending row makes the same result SIGNOFF OPEN
(run 15's ``--only rtl`` rerun). A release run allows nothing open, so it
fails. ``runs/15-eco1.rst`` gives the rtl check's failure and the three
attempts at it. The project's proofs that stand in for it passed in run 16:
``equiv-final`` on the change (the routed netlist against the patched RTL at
its outputs, macro pins and sequential inputs, registers not paired one to
one) and ``eco-equiv`` (the routed netlist against the patched netlist, register by
register in strict mode). An earlier version of this record gave
``equiv-final`` as the register-by-register proof, which it is not.

Every own check of release 1.0 passed, each bad case failing as required.
Every own check of ECO 1 passed but one: ``eco-equiv``, ``eco-equiv-bad``,
``eco-bench-bad`` (11 released runs passed and ``hostrate`` failed on release
1.0's RTL with a residual FIFO overflow), ``check-gray`` and its bad case,
``check-tree`` and its bad case, ``check-scan`` (21 chains) and its bad case,
``check-xstate`` and its bad case, ``equiv-final`` and its bad case, and
``sdc-gray`` and its bad case. The exception was ``views-sdc-check``, which
failed. Make ran it with the change's views but with release 1.0's sign-off
report, so it compared ECO 1's resolved SDCs with release 1.0's slacks: 18.72
ps of func setup at SS against 29.20 ps. ECO 1's own sign-off gives 18.716
ps.

Run 17
------

Commit 3723c26 points the change's read-back and worst path report at the
change's own sign-off report. Run 17 pulled that commit into run 16's
checkout. It changes no file that the layout or sign-off reads, so make
rebuilt nothing. Run 17 then ran ``make eco-check ECO_CHECK=views-sdc-check``
and ``make eco-check ECO_CHECK=views-sdc-check-bad`` there. The read-back passed in all eight cases (both modes, setup at SS and TT, hold
at TT and FF). Every path group lay within 0.05 ps of ECO 1's sign-off,
against a tolerance of 0.5 ps. Its bad cases failed as required: the SDC
without the core reset's bound, the SDC that names a missing pin, and the
copy of a copied clock gate library. ECO 1's own checks therefore all pass,
run 16's and run 17's together.

What it holds
-------------

- Release 1.0's RTL, bench, constraints, flow and checks, unchanged, and the
  change as patches in ``eco/eco1``: ``rtl.patch`` (the admission rule in
  ``dpd_lms``, ``pair_room`` of ``dpd_deskew``, ``HOST_LEVEL_LIMIT`` in
  ``dpd_pkg``), ``bench.patch`` (the run ``hostrate`` with its host accesses
  and its COMMAND swaps, and the new acknowledge bounds) and
  ``registers.txt`` (the changed and added registers).
- Two bad cases that the change's bench must fail: release 1.0's RTL
  (``make eco-bench-bad``) and the change's RTL with COMMAND swaps admitted at
  any FIFO level (``eco/eco1/bad/command-room-off.patch``, ``make
  eco-bench-bad-command``).
- The ECO stage (``make eco``) and its sign-off configuration
  ``signoff/keflavik_dpd_eco1.toml``. The configuration holds the locked
  limits, a ``[frozen]`` table from release 1.0's final layout and the size of
  the change as goals.
- The hand-off views of release 1.1 (``make eco-views``, into
  ``build/eco1/views``). They have the same ports, pins, pin order, outline
  and clock tree as release 1.0's.
- The specification, interface, model and review with the admission rule, its
  wait table and cases E1 to E12.

Open
----

The README's list of open items gives what remains: the rtl check, and the
ID version that reads the same in both releases. It also lists the busy
register port during a wait, the rule's hold at TAPS = 2 only and the four
new registers outside the scan chains. The new worst setup path is there too,
and the COMMAND swaps of ``hostrate``, which run with the model off and are
judged at the ports only. Run 16's coverage missed the two lines that set
``command_waiting``; run 19's bench covers them.

Continuous integration
----------------------

``.ci/run`` on a clean checkout of commit 9bebf61 passed with an empty
environment (only ``PATH`` set, and a ``HOME`` that did not exist) in 1,055 s,
about 18 minutes. ``make test`` ran the documentation check, the model
self-test, sign-off's lock, design, bench, coverage and mutants checks of
release 1.0, and the lock, design and bench checks of ECO 1. It then ran
placement with the floorplan check, equivalence of the placed netlist and the
early sign-off.

The same command on a clean checkout of commit 9ac8177, release 1.1's commit,
with the same empty environment, passed in 1,201 s (20 minutes), alongside the
first 20 minutes of run 20. Its ECO 1 bench check ran ``hostrate`` with the
COMMAND swaps.
It passed again on commit a607909, which records run 20, in 1,310 s (22
minutes) with nothing else running.

Run 18
------

Run 18 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 3723c26, the release 1.1 commit, and took 7,968 s. Both final DEFs
equal run 16's byte for byte. Release 1.0 ended with SIGNOFF PASS, 29 passed.
ECO 1 ended as in run 16, with SIGNOFF FAIL: 29 passed, and rtl failed on its
``tool:`` row. Every own check of both layouts passed, the read-back of both
layouts' resolved SDCs among them (eight cases each within 0.5 ps), and every
bad case failed as required.

Run 19
------

Run 19 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit cf3fcee, whose bench adds the COMMAND swaps of ``hostrate`` and whose
own checks add ``eco-bench-bad-command``. Both final DEFs and routed netlists equal run 18's byte
for byte (``cmp``).

- Release 1.0 ended with SIGNOFF PASS: 29 passed, record 20 of 20.
- ECO 1 ended as in runs 16 and 18, with SIGNOFF FAIL: 29 passed, and rtl
  failed on its ``tool:`` row alone, with sign-off 1.6d. The bench passed 20
  of 20 items. Coverage reached 99.927% of lines and 99.312% of branches.
  Mutants: 29 of 30 over all modules (survivor 23) and 18 of 20 in control
  logic (survivors 106 and 108). Goals 9 of 9, record 20 of 20.
- Every own check of release 1.0 passed, each bad case failing as required.
- Of ECO 1's own checks, ``eco-equiv``, ``eco-equiv-bad``, ``eco-bench-bad``
  (the first overflow at 51.80 µs) and ``eco-bench-bad-command`` passed as
  required. The machine shut down while the remaining ones ran (from
  ``check-gray`` to ``sdc-gray-bad`` and the SDC read-back), and the log went
  with the build folder. Those checks are not completed in run 19.

Run 20
------

Run 20 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 9ac8177, release 1.1's commit, with sign-off 1.6d. It took 9,475 s (158
minutes); continuous integration ran on the same machine during its first 20
minutes. The release's final DEF (120,706,123 bytes, sha256 6a61639c…) and
routed netlist (sha256 bef821f3…) and ECO 1's final DEF (120,809,246 bytes,
sha256 9da19ec3…) have the same sizes and sha256 sums as runs 16, 18 and 19
recorded.

Release 1.0's sign-off, from its log (the checks that passed without a note
are left out):

::

   PASS  rtl          7 of 7 items passed, 1853 s
   PASS  gatesim      24 of 24 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 2463 s
   PASS  mutants      2 of 2 items passed, 2702 s
           note: survivor 23 (all): ... u_deskew.stage2_count
           note: survivor 107 (control): ... u_lane_rx1.load
           note: survivor 109 (control): ... u_delay1.cross_index
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keflavik_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1's sign-off:

::

   PASS  frozen       7 of 7 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 1179 s
   PASS  bench        20 of 20 items passed, 1736 s
   FAIL  rtl          5 of 6 items passed, 2875 s
           fail registers: 2 of 20375 registers' next states differ from the RTL: u_lms0.product[0][31], u_lms0.product[0][32] [open: tool: ...]
           note: 1 registers of the RTL have no partner: u_lms0.partial_row[0][63]
           note: 1 registers of the final netlist have no partner: u_lms0.partial_row[0][0][31]
   PASS  gatesim      24 of 24 items passed, 2878 s
   PASS  drc          3 of 3 items passed, 2905 s
   PASS  mutants      2 of 2 items passed, 3151 s
           note: survivor 23 (all): ... u_deskew.stage2_count
           note: survivor 106 (control): ... u_lane_rx1.load
           note: survivor 108 (control): ... u_delay1.cross_index
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL keflavik_dpd_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

ECO 1's coverage reached 1,365 of 1,366 lines (99.927%) and 722 of 727
branches (99.312%). Its mutants check caught 29 of 30 over all modules and 18
of 20 in control logic. The goals check gave 103 cells added, 8 removed, 0
resized, 0 moved and 208 nets rerouted. Release 1.0's mutants check also
caught 29 of 30 and 18 of 20, since mutant 19 has been caught from run 14 on.

Every own check of both layouts ran to its end: 19 runs on release 1.0 (the
bad cases and the model's self-test counted) and 18 on ECO 1. Each passed,
and each bad case failed as required. On ECO 1 they were:

- ``eco-equiv`` and its bad case;
- ``eco-bench-bad``: 11 released runs passed and ``hostrate`` failed on
  release 1.0's RTL;
- ``eco-bench-bad-command``: the same, on the change's RTL with COMMAND swaps
  admitted at any level;
- ``check-gray``, ``check-tree`` and ``check-scan`` (21 chains passed), each
  with its bad case;
- ``check-xstate``, ``equiv-final`` and ``views-sdc-check`` (eight cases
  within 0.5 ps), each with its bad case;
- ``sdc-gray`` and its six bad copies.

The whole command exits with status 1, because ECO 1's sign-off did not
pass.
