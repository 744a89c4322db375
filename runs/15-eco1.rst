ECO 1: host bank accesses held off a filling residual FIFO
==========================================================

ECO 1 is the first change to the released block and the layout of release
1.1. A host bank access or a COMMAND swap during adaptation is admitted only
while its band's residual FIFO holds at most one pair (``HOST_LEVEL_LIMIT``),
so that host accesses at any rate drop no pair (Keflavik-DPD specification,
sections Host access wait and Swaps; cases E1 to E12 of the design review).
Two runs record it:

- Run 15 is the record of the change's figures, ``signoff run
  signoff/keflavik_dpd_eco1.toml -j 6 --only
  lock,design,bench,size,placement,routing,slack,power,sdc,constrained,exceptions,goals,frozen,rtl,equiv
  --record``, on a layout built by ``make flow-final eco`` from a clean build
  folder with the files of commit 09447b5. It wrote the 18 rows of
  ``keflavik_dpd_eco1`` in ``runs/signoff.csv`` (commit 78fbb7b).
- Run 16 is the release run of release 1.1, ``make signoff
  SIGNOFF_FLAGS=--release`` from a clean checkout (``runs/release-1.1.rst``).
  Its before-and-after figures are below.

What changed
------------

The RTL patch ``eco/eco1/rtl.patch`` changes three files of release 1.0:

- ``dpd_pkg.sv`` gains ``HOST_LEVEL_LIMIT = 1``.
- ``dpd_deskew.sv`` gives each band an output ``pair_room``, high while the
  band's residual FIFO holds at most that many pairs; ``keflavik_dpd.sv``
  connects it to the band's engine.
- ``dpd_lms.sv`` keeps a host request that finds no room in ``host_waiting``
  and a COMMAND swap that finds no room in ``command_waiting``, and admits
  each in the first cycle with room (``host_take``, ``command_take``). A
  COMMAND swap that is pending when any swap starts is served by that swap.

The bench patch ``eco/eco1/bench.patch`` adds the run ``hostrate`` and the
acknowledge bounds of the interface's new wait table (``tb/README.rst``,
section ECO 1). Since commit 44c39ac, after run 18, ``hostrate`` also makes
48 COMMAND swaps wait for room, with the model off; run 19 is the release run
with that bench, and its layout equals this record's byte for byte.

The ECO stage (``make eco``, ``flow/eco_cones.tcl``) started from release
1.0's routed database and synthesized the patched RTL with the release's
script. ``eco/eco1/registers.txt`` names the four registers whose next state
changed and the four that the change adds; the stage copied their fan-in
cones from the patched netlist, down to nets that exist in the released one.

======================================= =====================================
Item                                    ECO 1
======================================= =====================================
Changed registers                       ``host_pending`` and
                                        ``swap_commanded`` of both engines
Added registers                         ``host_waiting`` and
                                        ``command_waiting`` of both engines
Cells added                             103: 99 gates and 4 registers
Cells removed                           8 gates that only the old cones used
Cells resized, cells moved              0, 0
Fill cells replaced by the new cells    109
Existing nets rerouted (ECO stage)      87, besides the copied cells' own nets
Nets rerouted (sign-off's goals check)  208 of at most 250
Clock tree                              4 new sinks on the leaf nets of the
                                        registers that read them, no new
                                        clock cell
======================================= =====================================

The new cells sit in the room of fill cells next to their cones; no placed
cell moved, and the frozen check found no change to the ports, pins, pin
order, outline, placement or clock tree beyond the twelve names that its
``except`` list gives with their reason. The four added registers are not
scan flops and are not on the scan chains (listed in the README).

Before and after
----------------

Release 1.0's column is run 12's. ECO 1's column is from run 16, from the
change's sign-off and from the project's own checks on the change in the same
``make signoff``. Run 16's figures for release 1.0 equal run 12's.

=================================== ============================ ============================
Figure                              Release 1.0 (run 12)         ECO 1 (run 16)
=================================== ============================ ============================
Setup slack, func SS                +29.2 ps                     +18.7 ps
Hold slack, func FF                 +6.2 ps (6.175)              +6.2 ps (6.212)
Setup slack, shift SS               +428.2 ps                    +428.2 ps
Hold slack, shift FF                +6.2 ps (6.175)              +6.2 ps (6.212)
Core tree skew, insertion at SS     75.5, 275.4 ps               76.0, 275.9 ps
(macros counted)
Lane trees skew, insertion          10.5, 151.6 ps at most       10.5, 151.6 ps at most
Gray pointers, delay and spread     137.9, 20.7 ps at most (SS)  137.9, 20.7 ps at most (SS)
Static IR drop, VDD and VSS         2.37%, 1.86%                 2.37%, 1.86%
Power, workload at SS               100.6 mW                     100.6 mW
DRC, LVS, routing faults            none                         none
Placed cells, cell area             108,326, 16,963 um2          108,421, 16,972 um2
Wire length                         594,981 um                   595,929 um
Free M7 tracks in the bands         2,260 of 3,797 (59.5%)       2,255 of 3,797 (59.4%)
=================================== ============================ ============================

The core tree gained the four added registers as sinks (18,038 registers
against 18,034). Its skew grew by 0.5 ps and its insertion delay by 0.5 ps.
The lane trees and the Gray pointers carry no change. Their reports differ
from release 1.0's by at most 0.1 ps on some bits, from the new wires nearby.
``eco1_clock_tree.rst`` and ``eco1_gray_report.rst`` are the change's reports
from run 16, copied from ``build/eco1/checks``.

Run 15
------

::

   PASS  frozen       7 of 7 items passed, 220 s
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        42 of 42 items passed, 581 s
   PASS  bench        20 of 20 items passed, 866 s
   PASS  routing      6 of 6 items passed, 997 s
   PASS  power        8 of 8 items passed, 1054 s
   FAIL  rtl          5 of 6 items passed, 1162 s
           fail registers: 2 of 20375 registers' next states differ from the RTL: u_lms0.product[0][31], u_lms0.product[0][32]
           note: 1 registers of the RTL have no partner: u_lms0.partial_row[0][63]
           note: 1 registers of the final netlist have no partner: u_lms0.partial_row[0][0][31]
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL keflavik_dpd_eco1 (not signed off): 14 passed; failed: rtl; not applicable: record; not run: ...

The goals check gave 103 cells added, 8 removed, 0 moved, 0 resized and 208
nets rerouted, each within the configuration's bound. Setup slack at SS fell
from 29.2 to 18.7 ps: the worst path now runs from
``u_bridge.access_write`` to ``u_regs.access_rdata[24]``, whose leaf net
gained the new gates' loads. Hold at FF stayed at 6.2 ps.

The rtl check
-------------

The rtl check failed as in run 14, on the same two registers: it pairs no
register with the patched RTL's ``u_lms0.partial_row[0][63]`` (bit 31 of the
second row) nor with the netlist's ``u_lms0.partial_row[0][0][31]``, and then
finds the two product bits that they feed different. Both are top bits of
``u_lms0``'s first partial-product row, which reach the product only through
their sum. The netlist's cell is release 1.0's, which the change keeps, and
release 1.0's rtl check paired the same cells with release 1.0's RTL (runs 12
and 16). Three attempts were made:

- The check as configured, in runs 14 and 15: the same two registers.
- The register listed in ``[[retimed]]``, as the check's note proposes
  (``--only rtl``): the check then stops, because its random runs never move
  the product bits behind the register, which need the LMS engine running on
  aligned lanes.
- The same check with the released synthesis netlist in place of the patched
  one (``--only rtl`` with the build folder pointed at a copy): the same two
  registers, so the pairing does not come from the patched netlist.

The item therefore stands in ``signoff/pending`` with a reason that starts
with ``tool:``. Two project proofs stand in for it. ``make eco-check
ECO_CHECK=equiv-final`` proves the routed netlist equal to the patched RTL at
its outputs, macro pins and sequential inputs (1,394 compare points), with
registers not paired one to one. ``make eco-equiv`` proves it equal to the
patched netlist, register by register.
Sign-off's equiv check, which proves the routed netlist against the patched
netlist, passed. Records before run 20 called ``equiv-final`` a
register-by-register proof; it is not one, as its log's verdict line says.
