First placement
===============

The first placement ran on the netlist of commit e427f5c with the layout
constraints of commit 605e286 (``make place``, four threads, about two
minutes to detailed placement).

The outline came from the synthesis count: cells counted as scan flops take
15,731 um2 and the macros 4,073 um2, so a core of 238.68 x 159.84 um (4,420
sites by 592 rows, aspect 1.493) starts at 51.9% utilization. The floorplan
check passed on every item: macro rows flush with the north and south core
edges in orientations N and FN, 7.02 um channels between facing pin edges, pins
on their edges, 20 M7 bands of 64 tracks free of any shape (90.8% of M7 tracks
free at placement), routing on M2 to M7, and 21 scan chains within their clock
domains.

===================== ================= ==================
Clock                 Worst setup (ps)  Total negative (ps)
===================== ================= ==================
core_clk              +23.3             0
lane_clk0 to 3        +452.9 or better  0
cfg_clk               +3431.2           0
===================== ================= ==================

These are SS figures with ideal clocks, estimated parasitics and the 5% derate.
Global placement alone left core_clk at -209.5 ps over 448 endpoints, and
legalization moved cells over the macros by up to 30 um, so the placement stage
repairs setup once more on the legal placement.

The placed design holds 104,821 instances: 99,528 cells, 5,285 tap cells and 8
macros. The equivalence check proved the placed netlist equal to the RTL in
about a minute.

The early sign-off then failed its sdc check on one item: the scan ports had no
budget in the functional mode, and a zero budget is refused. They now have a
nominal 100 ps in both the constraints and the sign-off configuration.
