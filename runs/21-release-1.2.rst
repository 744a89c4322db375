Release 1.2: ECO 1 in the source, implemented from RTL
=======================================================

Release 1.2 is the first implementation from RTL since release 1.0. ECO 1's
RTL and bench, which release 1.1 applied as patches to a copy of the sources,
are now the sources, and the layout is built with release 1.0's floorplan,
constraints and flow settings on release 1.0's footprint. Four runs record it:

- Run 21 is the fold, commit 602287e: continuous integration passed on it in
  1,276 s, and its layout, built to GDS with the pin placer choosing the pins
  as in release 1.0, failed sign-off's frozen check against release 1.0's
  footprint with 486 pins moved and 440 out of order.
- Run 22 rebuilt release 1.0 from commit 5ecf353 in a clone. Its final DEF
  (120,706,123 bytes, sha256 6a61639c…) and routed netlist (sha256 bef821f3…)
  equal runs 12 to 20. ``signoff/keflavik_dpd.footprint.def`` was written from
  it, and sign-off's frozen check of that layout against the footprint passed
  (ports, pins, pin order and outline, 0 changes). Its power and placement
  checks give release 1.0's figures below.
- Run 23 is the first layout of release 1.2, commit cc337d7, with ``make
  signoff`` (the whole sign-off with ``--record`` and every own check). Sign-off
  ended with SIGNOFF PASS, 29 checks passed, and the clock tree report failed
  on the core tree's skew.
- Run 24 is the layout of commit 8e961f9, which fixed that skew, with ``make
  record`` and the clock tree, Gray pointer, scan shift and SDC read-back
  checks. It wrote the figures in ``runs/signoff.csv``.

Runs 25 and 26 are the release runs (``runs/release-1.2.rst``).

The fold
--------

Commit 602287e applied ECO 1's two patches to ``rtl/``, ``tb/`` and
``design.json``, so that ``tb/`` equals the locked testbench, and took the
ECO stage out of ``make``, ``make test``, ``make signoff`` and ``make
record``. The next commits removed the stage, its configuration and its tool
calls. The RTL is the patched RTL of release 1.1 without a change, so the
bench, coverage and mutants of release 1.2 test the same design as release
1.1's.

Footprint
---------

Release 1.0's pin stage let the pin placer order each edge's pins by the
netlist's connectivity, so a new netlist moves them. The pins stage now reads
the footprint and places each signal pin on its layer, place and size there,
and fails unless every shape matches. The clock tree stage no longer moves
``core_clk`` under the sinks' centroid, because the footprint holds it under
release 1.0's centroid, 0.55 um from release 1.2's. The footprint DEF holds
the die, the rows, the eight macros and the pins. Sign-off's frozen check
reads its start as a netlist too and stops with an error on a start with no
cell, so the macros came along.

Scan
----

The scan swap leaves only the flops with an asynchronous reset unscanned, and
the floorplan check now requires that those are exactly the two asynchronously
cleared stages (``release_stage1`` and ``release_stage2``) of the ten reset
synchronizers, both in the layout and in the swap's list. Release 1.2 has
20,364 registers, 20,344 of them scan flops on the 21 chains and 20 left out,
where release 1.0 had 20,340 scan flops. The four registers that ECO 1 added
(``host_waiting`` and ``command_waiting`` of both engines) are on core chains,
and the scan shift simulation passed through all 21 chains in runs 23 and 24.

Core tree skew
--------------

The clock tree report of run 23 failed on the core tree::

   tree: SS core_clk 18038 registers and 10 macro pins, insertion 289.0 ps, skew 84.6 ps, fail

Its earliest sink was ``u_capture0``'s macro clock pin at 204.4 ps, while
every register's clock arrived between 250.1 and 289.0 ps. The clock tree
stage hangs each macro's clock on the tree of the registers beside it and
picks the branch and buffer whose arrival is closest to theirs. It did so with
the constraints of the unbuilt tree, and it put ``u_capture0``'s buffer on a
first-level branch. Read with the built tree's constraints and propagated
clocks, as the repair and sign-off read it, the layout at the end of the clock
tree stage already showed that macro 62 ps ahead of the registers of the leaf
that it was matched to. Commit
8e961f9 moves the reading of those constraints ahead of the macro matching.
``u_capture0`` then hangs one level lower, 5.4 ps from its registers' mean,
and the other seven macros keep their branches. Run 24's report::

   tree: SS core_clk 18038 registers and 10 macro pins, insertion 282.5 ps, skew 32.8 ps, pass

The same fault was in release 1.0, whose 75.5 ps of skew came from the same
macro pin.

Sign-off's rtl check
--------------------

On release 1.2's fresh synthesis, sign-off's rtl check pairs every register
with the RTL and passes (run 23)::

   PASS  rtl          7 of 7 items passed, 1505 s
           note: not a full proof: 2539 of 61880 compare points rest on 20000 random cycles (u_basis0.u_power_square.square[10], ...)

It proved 17,837 of the 20,376 registers' next states and every output, clock,
reset and macro input. The other 2,539 points are the product registers of
the multipliers and the registers that they feed, and its 64 random runs found
no difference. The release 1.1 failure concerned a netlist that ECO 1 had
patched, and no ``tool:`` row remains.

Against run 12
--------------

Release 1.0's figures are from run 12, or from run 22 where run 12 did not
give them (the layouts are equal). Release 1.2's are from run 24.

======================================= ========================= =========================
Figure                                  Release 1.0               Release 1.2
======================================= ========================= =========================
Setup at SS, func and shift             +29.2 ps, +428.2 ps       +22.8 ps, +416.1 ps
Hold at FF, func and shift              +6.2 ps, +6.2 ps          +7.3 ps, +7.3 ps
Core tree skew and insertion at SS      75.5 ps, 275.4 ps         32.8 ps, 282.5 ps
Lane trees skew and insertion, at most  10.5 ps, 151.6 ps         9.8 ps, 157.9 ps
Gray pointer delay and spread, at most  137.9 ps, 20.7 ps (SS)    142.3 ps, 21.6 ps (SS)
IR drop at SS, VDD                      2.37%, 14.93 mV           2.37%, 14.9 mV (run 23)
Power at SS, workload run               100.6 mW                  101.8 mW
Clock, sequential, combinational        5.65, 15.07, 14.19 mW     6.26, 15.12, 14.71 mW
Macros, leakage                         65.71, 1.86 mW            65.71, 2.08 mW
SLVT share                              8.3%                      12.3%
Placed cells, synthesized cells         108,326, 96,468           108,020, 96,046
Placed utilization, cell area           55.5%, 16,963 um2         55.5%, 16,928 um2
Wire length                             594,981 um                592,494 um
M7 tracks free of any shape             59.5%                     57.6%
Scan chains, scan flops                 21, 20,340                21, 20,344
DRC, LVS, routing faults                none                      none
======================================= ========================= =========================

The power table (``runs/power_table.rst``, from run 24) splits release
1.2's power by unit and by class. Every macro figure in it rests on the
macros' typical-only views.

Not checked
-----------

- The fold's commit ran continuous integration only; runs 23 and 24 and the
  release run check the layout.
- Run 24 ran the record's checks and four own checks. The other checks ran on
  run 23's layout, which differs from run 24's only in the clock tree stage
  and after it, and the release runs 25 and 26 ran them all on the final layout.
