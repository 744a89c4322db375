Power and IR drop at SS, and equivalence of the routed netlist
==============================================================

Run 8 takes the layout of run 7 and runs sign-off's power and ir checks at SS,
0.63 V, with the block fed where the top's M8 grid crosses its M7 straps (M8
pairs at 40 um, the pitch that an even spread of the current gives). The
configuration's ``[power]`` table named the corner SS and the 76 VDD and 80
VSS crossings:

::

   signoff run signoff/keflavik_dpd.toml -D build=BUILD --only power,ir \
       -j 2 --out build/signoff/power-ss

where BUILD holds the synthesis and flow folders of run 7.

For comparison, the same two checks ran on copies of the configuration that
differ only in ``[power]``: TT with the same crossings (``power-tt``), SS with
every M7 strap held at the supply along its whole length as in run 7
(``power-ss-pins``), and SS with M8 pairs at 30 um and at 20 um
(``power-ss-m8-30``, ``power-ss-m8-20``). Every folder is under
``build/signoff``. Each check took 9 to 11 minutes for power and 12 to 15 for
ir.

Power
-----

The workload is the same, and every pin's activity comes from it (100% of
443,985 pins). The macros' power does not change with the corner, because the
kit has one Liberty view of each and the added 36 mW is fixed.

======================= ============ ============
Figure (mW)             TT (run 7)   SS (run 8)
======================= ============ ============
Total                   108.5        101.2
Internal                54.9         50.5
Switching               16.5         12.7
Leakage                 1.15         1.96
Clock                   7.32         5.85
Sequential              18.8         15.0
Combinational           16.7         14.6
Macros                  65.7         65.7
Workload energy (nJ)    2,462        2,295
======================= ============ ============

IR drop
-------

::

   FAIL  ir           0 of 2 items passed, 739 s
           fail drop/VDD: 3.6122 % (at most 2.5), 22.8 mV at u_lms0.u_bank.u_macro (43.752, 145.344)
           fail drop/VSS: 3.0538 % (at most 2.5), 19.2 mV at u_lms1.u_bank.u_macro (43.752, 18.72)
           note: static, with ideal supplies: VDD at the 76 points of power.sources; VSS at the 80 points of power.sources

=========== ============================ ================ ================ ========
Corner      Feed                         VDD, mV (%)      VSS, mV (%)      Result
=========== ============================ ================ ================ ========
TT (run 7)  M7 straps, whole length      8.79 (1.26)      6.07 (0.87)      pass
SS          M7 straps, whole length      9.76 (1.55)      5.70 (0.90)      pass
TT          M8 pairs at 40 um            20.6 (2.94)      17.4 (2.49)      fail
SS (run 8)  M8 pairs at 40 um            22.8 (3.61)      19.2 (3.05)      fail
SS          M8 pairs at 30 um            19.6 (3.11)      16.0 (2.53)      fail
SS          M8 pairs at 20 um            14.9 (2.37)      11.7 (1.86)      pass
=========== ============================ ================ ================ ========

The limit is 2.5% of the corner's supply, 15.75 mV at SS and 17.5 mV at TT.
The 30 um pairs stand at y = 6.08 + 30k um and the 20 um pairs at
y = 11.08 + 20k um, VDD 1 um below and VSS 1 um above each pair's centre.

The corner is not the cause. With the whole-length feed, SS adds 1 mV to
run 7's drop. Feeding the M7 straps at the M8 crossings adds 13 mV at SS. On
the map of the voltage file, 431 instances of VDD lie above 15.75 mV, all
between x = 28.4 and 47.8 um, 427 of them in the north macro row: the channel
between ``u_capture0`` and ``u_lms0`` and the register file itself. On VSS six
instances at ``u_lms1`` lie above the limit. Cells away from the macro rows
stay within 10.3 mV. Each register file draws 18.8 mA at SS (11.86 mW, of
which 6 mW is added) from a column 8.4 um wide, and this current runs along
the two nearest M7 straps of each net for up to 20 um from the crossings. The
largest current in one segment rose from 2.3 mA (run 7) to 8.2 mA.

With 40 um pairs the ir check fails; the trials show that M8 pairs at 20 um
pass at SS with 0.8 mV to spare on VDD. The configuration and the integration
notes now assume M8 pairs every 20 um (152 VDD and 160 VSS crossings), and
the final layout is judged with them. A denser M8 grid over the macro rows
only, or more M7 straps in the block, were not tried. Current density is not
judged by the check and was not checked.

Equivalence of the routed netlist
---------------------------------

``make equiv-final`` proves the routed netlist against the RTL with the job of
``make equiv``. On run 7's netlist (``build/flow/keflavik_dpd.v`` of the run 7
build) it passed:

The checker ended with status 0 (equivalent) after 31 s.

=============================== ============== ============= ===========
Netlist                         Result         Time, threads Cells dropped
=============================== ============== ============= ===========
Placed (``detail_place.v``)     equivalent     52 s, 2       5,285
Routed (``keflavik_dpd.v``)     equivalent     31 s, 4       131,905
Routed, one buffer inverted     not equivalent 146 s, 4      131,905
=============================== ============== ============= ===========

The dropped cells are exactly the fill, decap and tap cells that the job
names. All 1,394 compare points of the reference were proved, so none is left
to the random cycles of sign-off's rtl check. The altered netlist has
``hold10002``, a buffer in front of a register's D pin, turned into an
inverter, and the checker found the difference at ``u_delay3``'s write data.
A first try that inverted a hold buffer on a scan input was still equivalent,
as it should be with ``scan_en`` held low, so the bad-input check now picks a
buffer in front of a D pin. The proof is fast enough for continuous
integration, but that stops at placement, so ``make equiv`` stays on the
placed netlist there.

Not run: a whole ``make signoff``. The record of ``power_mw`` in the sign-off
figures is the TT value of run 7 (108.546 mW), and the SS value is 6.8% lower.
