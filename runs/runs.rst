Runs
====

Every run below used four threads at SS for setup and FF for hold. Slacks of
the layout flow are its own estimates. Sign-off figures come from the
``signoff`` command.

==== ==================== ================= ========= ========= ========= ========== ===== ============= ===============
Run  Commit               Stage reached     WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Cells         Area (um2)
==== ==================== ================= ========= ========= ========= ========== ===== ============= ===============
1    e427f5c              synthesis         n/a       n/a       n/a       n/a        n/a   94,892        14,250 (cells)
2    e427f5c, 605e286 SDC detailed place    +23.3     0         n/a       n/a        n/a   99,528 placed 20,315 (design)
3    e427f5c, 605e286 SDC GDS, sign-off     +22.6     0         +4.6      0          0     106,209       16,800 (cells)
4    ae14e20              GDS               +27.9     0         +10.3     0          0     95,843 synth  21,152 (design)
5    f7009e2              whole sign-off    +35.6     0         +9.2      0          0     107,621       16,924 (cells)
6    6ecaf49              whole sign-off    +18.7     0         +9.9      0          0     108,211       16,936 (cells)
7    85a92f3              whole sign-off    +18.7     0         +9.9      0          0     108,211       16,936 (cells)
8    run 7's layout       power, ir, equiv  n/a       n/a       n/a       n/a        n/a   n/a           n/a
9    attempts, wt 790ef70 global route      +9.3      0         +9.3      2 cells    n/a   n/a           n/a
10   4e80373              record            +29.2     0         +6.2      0          n/a   108,326       16,963 (cells)
11   b93d3b8              whole sign-off    +29.2     0         +6.2      0          0     108,326       16,963 (cells)
12   5ecf353              release sign-off  +29.2     0         +6.2      0          0     108,326       16,963 (cells)
13   4c079b4, 05ffda0     rebuild, slack    +29.2     0         +6.2      n/a        n/a   108,326       16,963 (cells)
14   bfa1a07, draft ECO   whole sign-off    +29.2     0         +5.9      0          0     108,394       n/a
15   09447b5, ECO 1       ECO record        +18.7     0         +6.2      0          n/a   108,421       16,972 (cells)
16   96affef, both        release sign-off  +18.7     0         +6.2      0          0     108,421       16,972 (cells)
17   3723c26, ECO 1       SDC read-back     n/a       n/a       n/a       n/a        n/a   n/a           n/a
18   3723c26, both        release sign-off  +18.7     0         +6.2      0          0     108,421       16,972 (cells)
19   cf3fcee, both        release sign-off  +18.7     0         +6.2      0          0     108,421       16,972 (cells)
20   9ac8177, both        release sign-off  +18.7     0         +6.2      0          0     108,421       16,972 (cells)
21   602287e              CI, GDS           +11.3     0         +8.8      0          n/a   n/a           n/a
22   5ecf353 rebuilt      footprint, power  +29.2     0         +6.2      n/a        n/a   108,326       16,963 (cells)
23   cc337d7              whole sign-off    +29.0     0         +8.2      0          0     109,890       17,060 (cells)
24   8e961f9              record            +22.8     0         +7.3      0          n/a   108,020       16,928 (cells)
25   044d09b              release sign-off  +22.8     0         +7.3      0          0     108,020       16,928 (cells)
26   a79f6f4              release sign-off  +22.8     0         +7.3      0          0     108,020       16,928 (cells)
27   2e014e8              power recovery    +11.2     0         +6.1      n/a        n/a   108,020       16,867 (cells)
28   ef99702, 1.2 layout  stage power       n/a       n/a       n/a       n/a        n/a   108,020       n/a
29   a10db2f              power, slack      +24.0     0         +3.5      n/a        n/a   n/a           n/a
30   a10db2f, tree trial  power, slack      +20.1     0         +7.6      n/a        n/a   n/a           n/a
31   5aa61c2              power, slack      +24.9     0         +8.8      n/a        n/a   n/a           n/a
32   f202df7              scan shift        n/a       n/a       n/a       n/a        n/a   n/a           n/a
33   736c706              tree, stage power +12.1     0         +0.3      n/a        n/a   n/a           n/a
34   ea527a7              record            +12.4     0         +5.2      0          n/a   106,598       16,711 (cells)
35   657a441              release sign-off  +12.4     0         +5.2      0          0     106,598       16,711 (cells)
36   34's layout, 813.80  slack, power, ir  -111.2    -255,634  +5.2      n/a        n/a   106,598       16,711 (cells)
37   bdd5943              power, slack, ir  +10.9     0         +2.1      n/a        n/a   107,542       n/a
38   650d7e6              power, slack, ir  +9.7      0         +4.2      n/a        n/a   106,244       n/a
39   3a97656              GDS, MTBF         +5.3      0         +5.2      0          n/a   109,336       n/a
40   3a97656, both grades whole sign-off    +9.8      0         +5.6      0          0     109,336       17,002 (cells)
41   attempts, e350263    GDS, MTBF         +7.4      0         +6.5      0          n/a   109,818       n/a
42   e350263, both grades whole sign-off    +10.4     0         +4.8      0          0     109,818       17,072 (cells)
==== ==================== ================= ========= ========= ========= ========== ===== ============= ===============

Runs 3, 5, 6 and 7 give sign-off's figures; run 3 was partial
(``--only logic,timing,layout,decks,goals``), runs 5 and 6 are whole runs of
``make signoff``, and run 7 the whole ``signoff run`` after a bench change.
Runs 6 and 7 ended with SIGNOFF PASS.
Run 4 gives the flow's own figures, and its crossing check passed in
sign-off. Run 8 ran sign-off's power and ir checks at SS on run 7's layout
with the top's M8 feed, and proved run 7's routed netlist equal to the RTL.
Run 9 holds the clock plan's attempts at the clock stage and global route, on
run 7's synthesis (the figures of its final attempt b8, from the flow's own
timing). Runs 10 to 12 share the final layout: run 10 recorded its figures
(``make record`` and the routing check), run 11 was the first release run and
failed only gatesim, on a check of the macro model that fired before the
reset, and run 12 is the release run of version 1.0. Records:
``01-first-synthesis.rst``, ``02-first-placement.rst``,
``03-first-signoff.rst``, ``04-reset-and-crossings.rst``,
``05-whole-signoff.rst``, ``06-signoff-pass.rst``, ``07-review-draws.rst``,
``08-power-equiv.rst``, ``09-clock-plan.rst``, ``10-release.rst`` and
``release-1.0.rst``.

Run 13 rebuilt release 1.0 after the release review and found it equal byte
for byte (``13-release-review.rst``). Run 14 is the whole sign-off of ECO 1's
first rule (``14-eco1-first-rule.rst``). Run 15 recorded ECO 1's figures, and
``15-eco1.rst`` is the change's record with its before-and-after table. Run 16
is the release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout. Release 1.0's sign-off ended with SIGNOFF PASS, with
figures equal to run 12's. The row gives ECO 1's figures; its sign-off ended
with SIGNOFF FAIL on the rtl check, which is a ``tool:`` row. Run 17 reran
ECO 1's SDC read-back after its fix, and run 18 is the release run on that
commit, with run 16's results and every own check passing. Run 19 is the
release run on cf3fcee, whose bench makes COMMAND swaps wait; it gave run
18's verdicts and layouts, and the machine shut down before ECO 1's last own
checks ended. Run 20 is the release run on 9ac8177, release 1.1's commit,
with run 19's verdicts and layouts and every own check of both layouts
passing. Records: ``13-release-review.rst``, ``14-eco1-first-rule.rst``,
``15-eco1.rst`` and ``release-1.1.rst``.

Runs 21 to 24 implement release 1.2 from RTL with ECO 1 in the source
(``21-release-1.2.rst``). Run 21 is continuous integration and the flow on the
fold, commit 602287e, whose pins the pin placer chose; the row gives the
flow's own figures. Run 22 rebuilt release 1.0 from its commit, equal to run
12, and wrote the footprint from it; the row gives run 12's figures, which it
shares. Run 23 is ``make signoff`` on the first layout of release 1.2, with
SIGNOFF PASS and a core tree skew of 84.6 ps in the clock tree report. Run 24
is ``make record`` on the layout with the clock tree fix. Runs 25 and 26 are
release runs from clean checkouts, with run 24's layout byte for byte and
SIGNOFF PASS. Run 25 ran where no locked testbench lay beside the checkout,
so its lock check compared nothing, and run 26, the release run of version
1.2, repeats it with the lock compared (``release-1.2.rst``).

Run 27 built the power recovery stage on release 1.2's routed layout and ran
sign-off's slack, power, placement and routing checks on the result. Its row
gives sign-off's figures, and its record gives the power before and after.
The block's logic drew 34.78 mW at SS, 1.31 mW less than in release 1.2.

Runs 28 to 34 are release 1.3's power recovery (``28-release-1.3.rst``). Run
28 measured release 1.2's logic power at the clock tree stage and on the
routed layout with ``make stage-power``. Runs 29 to 31 judged the inferred
clock gates, a clock tree without BUFx12f, which broke the core tree's skew
limit and was dropped, and the pipeline clock gates, each with sign-off's
slack, power and goals checks. Run 32 added the recovery stage and failed the
scan shift, run 33 fixed the gates' test enables and failed the clock tree
report, and run 34 is ``make record`` on release 1.3's layout, at 27.66 mW of
logic power.

Run 35 is release 1.3's release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 657a441 beside the locked testbench and
limits. It ended with SIGNOFF PASS, nothing open, and every own check
passing, with a final DEF equal to run 34's (``release-1.3.rst``).

Runs 36 to 40 are release 1.4, the 1228.8 MHz grade
(``36-release-1.4.rst``). Their rows give sign-off's figures under
``keflavik_dpd_1228`` at 813.80 ps, but run 39's, which are the flow's own. Run
36 timed release 1.3's layout at 813.80 ps, runs 37 to 39 judged the RTL,
grid and synchronizer changes, and run 40 is the whole sign-off of run 39's
layout under both configurations with ``--record``: SIGNOFF PASS under
``keflavik_dpd``, and under ``keflavik_dpd_1228`` every check but the locked
bench's ``hostrate`` run and the items that run it.

Runs 41 and 42 mend two faults of release 1.4's candidate
(``41-swap-and-request.rst``): an automatic swap that a swap_sweeps write could
start on a stopped engine, and the register request synchronizer's two RVT
stages, which no check timed. Run 41 built the layout again from RTL, after
an attempt with three request stages and one whose recovery failed on a scan
output's slew, and run 42 is its whole sign-off under both configurations with
``--record``, with every own check.

RTL freeze
----------

The RTL is frozen at commit 6ecaf49, the RTL of run 6. The outline is fixed at
a die of 243.00 x 164.16 um (39,890.9 um2), with a core of 238.68 x 159.84 um
at a starting utilization of 52.0%. An RTL change from here on needs a reason
from a report, a review or a failing test.

The RTL freeze held until the hand-off review, which found four RTL faults
(cases H1 to H4 of the design review); they were fixed with directed tests
that fail on the frozen RTL, and the outline did not change.

The layout picture ``keflavik_dpd.png`` is ``build/flow/final.png`` of run 39
(``make build/flow/final.png``), reduced to 800 pixels and 32 colours with
ImageMagick's ``convert``; run 40 signed off that layout. Release 1.3's
picture (run 34) is in the history at commit 657a441. Release 1.2's picture
(run 24) is in the history at commit a79f6f4, and those of release 1.0 (run 12)
and of release 1.1 (``keflavik_dpd_eco1.png``, run 15) at commit 9ac8177.
