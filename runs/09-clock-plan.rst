Clock plan and lane regions
===========================

Run 9 changes the floorplan and the clock trees of the layout of run 6, on
the frozen synthesis of run 7. Attempts a2 and b8 reran the layout flow from
the macro stage of the copied run-7 build, and the attempts between them
reran the clock stage and global routing on a2's placement, all with eight
threads on make's line. Each attempt's logs and reports are kept in its
folder under ``build/attempts``. Run 7 is the frozen build of run 6's layout.

Cause
-----

The lane receivers had no placement region, so nothing but chance kept a lane
tree short or a Gray pointer's bits close together. The core clock entered the
south edge at x = 173.6 um, while the centroid of its 18,036 sinks lies at x =
122.8 um, y = 82.8 um, so the branches to the macro rows and the lane
synchronizers in the west were the longest of the tree. The tree builder got
one call for all six trees, with a skew limit of 60 ps that followed from no
budget.

Fix
---

Each lane receiver and the other registers of its lane clock now have a
region 20 um wide at the west edge, centred on the lane's pins and sized for
45% density. Each Gray pointer's source flops and first stages, with the gates
on their nets, have a box of 5.4 x 2.16 um in the middle of that region. The
floorplan check fails on a receiver cell or a lane tree cell outside its
region and on a Gray group with a half perimeter over 10 um. The clock stage
moves ``core_clk`` below the sinks' centroid, lays a trunk of a root buffer at
the pin and a hub buffer at the centroid, and builds the trees with the
derived skew target of 47 ps. The specification's section Clock plan gives
the derivations.

Four faults showed on the way. The first regions filled each lane's whole
band at about 30% density (``build/attempts/a-regions``), and the lane trees
spread with the cells to 146 to 201 ps by the builder's estimate, so the
regions are now sized for their cells. With the sized regions (a2), the lane
trees still reached 175 to 193 ps, and global routing reported 244 congested
cells along the regions' east edges. The tree builder keeps its buffers out of
every region, so the lane trees ringed their receivers. The clock stage now
lifts the lane and Gray regions while the trees are built. The first routed
layout (b3) then failed its floorplan check::

   FAIL lane tree 0: 117 buffers and clock gates, 557 sinks in x 2.3 to 23.3, y 120.7 to 143.4 um,
        77 outside its region ['clkbuf_0__020927_', 'clkbuf_leaf_0__020927_', 'clkbuf_leaf_1__020927_']

The regions had come back with only the buffers up to the receivers' clock
gates. The trace now runs through the gates (b4), and the check passes at the
final stage::

   PASS lane tree 0: 117 buffers and clock gates, 557 sinks in x 2.3 to 22.1, y 122.0 to 142.8 um, 0 outside its region []

The Gray report of b4's routed layout then showed spreads of up to 40.6 ps at
SS, against 13.4 ps in run 6, although every group's flops lay within a half
perimeter of 7.0 um::

   u_lane_rx0 read   core_clk   lane_clk0  109.2  149.8  119.6  116.3  116.9    40.6  pass

Bit 1 passed through a repair inverter that global placement had put on it
and that legalizing moved to x = 22.2 um, out of the box, and the write
pointers' nets drove gates 10 to 13 um away. Joining the repair inverters to
the groups alone (b7, whose folder was not kept) brought the read pointers back
to at most 9.2 ps by the placement estimate but left the write pointers at up
to 38.5 ps. The groups now also take in the gates on the bits' nets, and every
placement and repair stage adds the inverters and buffers found on a bit to
its group before legalizing (b8).

A first attempt gave the tree builder the hub's net and the lane clocks as
``-clk_nets``. It left the nets behind the clock gates unbuilt, with slews of
2.7 ns and a core latency over 1.1 ns, and was dropped.

Attempts
--------

=========== ====================================================================
Attempt     What differs
=========== ====================================================================
a2-regions  lane regions and Gray groups, stock clock stage (commit 0fcf20e)
c-lift-only as b3, but with the pin left at x = 173.6 um, no trunk and 60 ps
d-pin-only  as b3, but without the trunk
b3          pin moved, trunk, 47 ps, regions lifted (commit e93025e)
b4          as b3, lane gate branches in their regions (commit ccb85d6)
b8          as b4, Gray groups with the gates on their nets (commit 790ef70)
=========== ====================================================================

The clock figures are the latest late arrival of a register clock pin at SS
with the derates, the spread of the late arrivals, and the late less the
earliest early arrival, read on each attempt's global-route database with
placement estimates. The Gray spread is read the same way, from the source
flop's clock pin to the first stage's D pin. Setup and hold are the flow's own
FLOW-TIMING figures.

=================================== ======= ======= ======= ======= ======= =======
Figure                              Run 7   a2      c       d       b4      b8
=================================== ======= ======= ======= ======= ======= =======
``core_clk`` pin, x (um)            173.6   173.6   173.6   122.8   122.8   122.8
Core skew (ps)                      29.3    31.3    29.1    29.9    25.1    26.5
Core latest register (ps)           316.2   308.9   307.8   293.0   299.3   290.2
Core OCV spread (ps)                69.9    72.3    71.1    70.5    64.1    65.8
Core skew with macro pins (ps)      80.6    84.6    85.1    85.8    81.9    86.6
Lane skew (ps)                      4-5     18      19-24   20-24   6-8     7-12
Lane latest register (ps)           144-164 175-193 164-176 164-176 149-160 148-159
Gray spread, worst pointer (ps)     14.6                            39.1    17.2
Setup at the clock stage (ps)       +16.2   +16.1   +14.6   -0.5    +14.7   +10.7
Setup at global route (ps)          +9.4    +18.7   +16.2   +12.7   +15.8   +9.3
Hold at global route (ps)           +9.4    +10.1   +9.6    +9.9    +6.8    +9.3
Congested cells at global route     1       244     1       1       1       2
=================================== ======= ======= ======= ======= ======= =======

The trunk is what shortens the core tree's spread. Moving the pin alone (d)
took 15 ps off the latest register but left the skew and the OCV spread as they
were, because the builder still branched from the pin. With the trunk (b4 and
b8) the tree branches from the centroid, and its skew and OCV spread fall by 3
to 7 ps against both run 7 and the same placement with a stock tree (c).

Setup does not follow the tree figures. b3 and b4, which differ only in the
lane trees' gate branches, gave +11.7 and +15.8 ps at global route, and b8,
on a new placement, +9.3 ps, so the differences between the attempts lie
within the spread of placement and repair. The plan is kept for the tree: in
b8 the core tree's latest register is 26 ps earlier, its skew 2.8 ps and its
OCV spread 4.1 ps smaller than in run 7, at equal setup and hold. The skew
with the macro pins counted is 6.0 ps larger.

Routed layout
-------------

Detailed routing of b4 gave setup +22.4 ps and hold +10.6 ps (run 7: +10.9 and
+10.4), with no antenna violation. The project's clock tree and Gray pointer
reports on b4's routed layout, with extracted parasitics at SS:

=================================== ============ ============
Figure                              Run 6        b4
=================================== ============ ============
Core skew                           29.4 ps      23.1 ps
Core insertion delay                289.1 ps     278.0 ps
Core OCV spread                     67.1 ps      61.5 ps
Core skew with macro pins           68.9 ps      68.9 ps
Lane skew                           4.1 to 5.4   5.3 to 8.5
Lane insertion delay                136 to 154   138 to 153
Gray spread, worst pointer          13.4 ps      40.6 ps
=================================== ============ ============

b8 was not routed, so its Gray spread is known from the placement estimate
only.

Open
----

The macro clock pin of ``u_capture0`` is hung 38.4 ps from the mean arrival of
its registers in b8 (43.7 ps in b4), outside the 10 ps that the skew budget
allows each macro. In b4's routed layout its clock arrives at 209.1 ps, 45.8 ps
before the earliest register, and it alone sets the skew with the macro pins
counted. Placing its buffer at the clock pin instead of the macro's centre
(``build/attempts/b5-macro-at-pin``) brought it to 36.1 ps and was not kept.
The whole sign-off was not run on this layout. Detailed routing ran twice, for
b3 and for b4.
