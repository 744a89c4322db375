Release 1.0 rebuilt after the release review
=============================================

The corrections of the release 1.0 review (cases R1 to R8 of the design
review) change no RTL and no layout, but several of them touch files that
every layout stage reads: the constraints (the readies' reasons and the Gray
pointer guard in ``func.sdc``), the flow's procedures (the layout tool's own
commands moved into the hook file of ``tools/``, which enters every stage's
fingerprint) and the clock tree script's comments. Run 13 rebuilt release
1.0 from a clean build folder twice, with ``make flow-final`` at four
threads:

- on commit 4c079b4, whose flow inputs equal those of the release commit
  5ecf353 (the commits between them change only documents and run records),
- on commit 05ffda0, after the corrections to the flow and the constraints
  had landed, which reran synthesis and every layout stage.

The final DEF (``build/flow/final.def``, 120,706,123 bytes) and the routed
netlist (``build/flow/keflavik_dpd.v``) of the second build equal those of
the first byte for byte (``cmp``). The first build is the rebuild of 5ecf353
that stands for run 12's database, which no longer exists. Sign-off's slack
check on the rebuilt layout (``--only slack``) gave 29.245 ps of setup slack
at SS and 6.175 ps of hold slack at FF, as run 12. The release run of release
1.1 (run 16) built release 1.0 a third time, from a clean checkout of its
commit, and compared it with the record of run 10.

The floorplan check of the rebuilt layout (``build/flow/final.check.log``,
written by ``scripts/check_floorplan.py``) gives the starting utilization and
the M7 share that the README quotes:

::

   PASS outline: core 238.680 x 159.840 um, aspect 1.493 for 1.5
   PASS starting utilization: 52.3 % (15872 um2 of cells with scan flops, 4073 um2 of macros) for 52.0 +- 1.5 %
   INFO placed utilization: 55.5 % with taps, without fillers, of 241011 instances
   PASS SLVT share: LVT 22.5 %, RVT 69.2 %, SLVT 8.3 %, SLVT 25 % at most
   PASS routing layers: signals M2-M7, clocks M4-M7, M1 to M7 allowed
   PASS M7 reserved share: 2260 of 3797 M7 tracks free of any shape (59.5 %)
   PASS scan chains: 21 chains over 20340 of 20340 scan flops, 0 faults []
   FLOORPLAN CHECK PASSED

What the corrections changed in the checks
------------------------------------------

The worst path report now times as sign-off does. Its session read the
constraints before the parasitics, so each port budget counted from another
register near the mean clock arrival (func hold 1.4 ps low), and it read the
kit's clock gate views, whose enable condition leaves every gated register
untimed in shift mode (shift hold 2.8 ps high). With the parasitics read
first and the clock gate copies that sign-off reads, its four worst slacks
equal sign-off's (29.245, 6.175, 428.167 and 6.175 ps), and ``make
report-paths`` fails where one differs by more than 0.1 ps.

The resolved SDCs are one per mode and corner. Written by the layout tool for
each corner alone, they still picked other reference registers than sign-off
and missed by 1.40 to 1.45 ps at TT, so OpenROAD writes them; every path group
of the eight read-back cases then lies within 0.05 ps of sign-off, against a
tolerance of 0.5 ps.

The new lanestart check of case R3 failed at seeds 1 to 7 on a copy of the
RTL with mutant 19 applied by hand, and passed on the RTL. Sign-off's own
draw caught mutant 19 in run 14, on ECO 1's first RTL, whose lane logic is
release 1.0's.
