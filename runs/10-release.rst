Final layout and release runs
=============================

Runs 10, 11 and 12 share one layout: the RTL with the fixes of the hand-off
review (H1 to H4 of the design review), the lane regions, Gray groups and
clock plan of run 9, and the power feed of run 8, built by ``make`` from a
clean flow folder with four threads.

- Run 10 is ``make record`` on commit 4e80373 with the routing check added
  by hand (``--only routing --record``), which renewed ``runs/signoff.csv``
  for the release runs to compare with. signoff refuses ``--record`` together
  with ``--release``, so the record is written in a run of its own.
- Run 11 is ``make signoff SIGNOFF_FLAGS=--release`` on commit b93d3b8. It
  ended with SIGNOFF FAIL: 28 checks passed and gatesim failed all 24 of its
  runs. The register file model's new collision check fired before the reset
  of the gate-level runs, which start from random register values (at 1.4 ns
  with seed 1 and at 0.5 ns with all ones). The run was stopped in the
  project's own checks.
- Run 12 is ``make signoff SIGNOFF_FLAGS=--release`` on commit 5ecf353, after
  the check was armed at the model's first idle edge and turned off in scan
  shift. It ended with SIGNOFF PASS (29 passed, five not applicable), nothing open, the record compared 20 of 20, and every project check passed.

Excerpts of run 12's report:

::

   PASS  gatesim      24 of 24 items passed, 2992 s
   PASS  slack        42 of 42 items passed, 959 s
   PASS  ir           2 of 2 items passed, 2328 s
   PASS  drc          3 of 3 items passed, 3361 s
   PASS  mutants      2 of 2 items passed, 3603 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keflavik_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

=============================== ================= =================
Figure                          Run 7             Run 12
=============================== ================= =================
Setup slack, func SS            +18.7 ps          +29.2 ps
Hold slack, func FF             +9.9 ps           +6.2 ps
Setup slack, shift SS           +434.8 ps         +428.2 ps
Hold slack, shift FF            +9.9 ps           +6.2 ps
Core tree skew, insertion       69.0, 289.1 ps    75.5, 275.4 ps
                                (macros counted)
Lane trees skew, insertion      5.4, 153.7 ps     10.5, 151.6 ps at most
Gray pointers, delay and spread 129.9, 13.3 ps    137.9, 20.7 ps
Placed cells                    108,211           108,326 placed, 96,468 synthesized
Power, workload                 108.5 mW at TT    100.6 mW at SS
Static IR drop                  1.26% at TT,      2.37%, 14.93 mV
                                every M7 strap    fed at M8 pairs 20 um apart
DRC, routing faults             0, 0              none
Lines and branches covered      99.9, 99.4%       99.9%, 99.3%
Mutants, all and control        28/30, 18/20      28 of 30, 18 of 20
Release latency spread          0 (restarts with  0.869 cycles
                                the link stopped) (link restarts)
=============================== ================= =================

The tree and Gray figures of run 7 are from the clock tree and Gray pointer
reports as they now measure (macros counted, clock skew included), on run 7's
layout. The run 12 figures of the trees, the Gray pointers and the worst paths
come from the project's own checks in the same ``make signoff``, which read
the layout with parasitics that OpenROAD extracts with the kit's via
resistances.

Worst paths
-----------

``make report-paths`` on this layout, rebuilt, with the checks' parasitics.
Its worst slacks equal sign-off's in both modes. Before its session read the
parasitics ahead of the port budgets and the clock gates as sign-off reads
them, the report gave 4.8 ps of func hold and 9.0 ps of shift hold against
sign-off's 6.2 ps.

.. include:: worst_paths.rst

Setup at SS is limited by the cross-term mixer and the injectors' multipliers:
27 to 30 cells over 14 to 39 um, each losing about 40 ps to the clock (launch
about 261 ps late against capture about 222 ps early, with 13 to 34 ps of
common-path credit back). Hold at FF is limited by the carrier data inputs into
the slot buffer, one to three cells from the port. What would gain margin
next:

- setup: delay the capture clock of the mixer's held products and of the
  injectors' phase registers by 15 to 25 ps (``insert_buffer -load_pins`` on
  their leaf nets) after checking their hold; hang each multiplier and its
  result registers on one leaf branch, so that more of the tree is common and
  more of the derate comes back as credit; move the 20 to 30 cells of those
  cones to SLVT (8.3% used, 25% allowed);
- hold: a delay cell on the carrier data inputs, whose budget is 0 ps at the
  mean clock arrival;
- clock tree: hang ``u_capture0``'s macro clock pin lower in the tree. It is
  the tree's earliest sink (199.9 ps against 275.4 ps at the latest), and it
  alone sets the 75.5 ps of skew with the macros counted.

Not judged by these runs: the DRC deck ran on a sample of 85 of the 425
windows (the default draw), the macros have typical views only, so their
paths, power and drop are estimates, the macros are empty cells in the GDS,
and LVS traces metal and vias to the cells' pins without device extraction,
because the kit has no LVS deck. Antenna checking did not apply, because the
kit has no antenna rules.
