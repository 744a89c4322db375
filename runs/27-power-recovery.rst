Run 27: power recovery on release 1.2's routed layout
=====================================================

The layout flow has a power recovery stage between detailed routing and the
ECO stage (``flow/recover.tcl``, with its settings under Power recovery in
``flow/settings.tcl``). It moves cells that have slack to slower threshold
flavours and smaller drives, and it keeps the slack of every mode above a
margin. Run 27 built it on release 1.2's routed layout with ``make flow-final
THREADS=4`` at commit 2e014e8 and judged the result with four of sign-off's
checks::

   signoff run signoff/keflavik_dpd.toml --only slack,power,placement,routing -j 4 --out build/signoff/recover

The same command on the unchanged final layout of release 1.2, with ``--out
build/signoff/baseline``, gave run 24's figures. The stage, run again at
commit 5cbac5c, wrote the same final DEF and netlist byte for byte.

The stage
---------

The stage reads the routed database with three sets of constraints: the
flow's own, which every stage repairs against, and sign-off's func and shift
modes. Each is timed at SS for setup and at FF for hold on the flow's
extraction. Cells then change in four passes: SLVT to RVT, SLVT to LVT, LVT to
RVT, and the next smaller drive of the same family and flavour. A pass goes in
steps of falling slack at the cells' outputs (200, 100, 50, 25 and 15 ps).
Each step changes every cell at or above it with ``replace_cell``, then takes
back the changes on every path that misses 8 ps of setup or 4 ps of hold in
any mode, first those on the path and else those that load its nets, until
no path misses. A cell is downsized only with 10 ps of hold slack, because
its nets are routed again.

The three flavours of a kit cell share their footprint and pins, so the
threshold swaps keep their wires. The downsized cells change inside an
incremental routing session, which routes again the nets of those cells
alone. The stage then fills the rows, checks the wires and stops unless every
mode keeps 5 ps of setup and 3 ps of hold and no slew, capacitance or fanout
limit is newly broken. On release 1.2's layout the flow's extraction timed the
worst setup path 7.3 ps below sign-off and the worst hold path 0.4 ps above
it, so these margins keep sign-off's slack positive. The targets of 8 and
4 ps leave room for the reroute, which took 1.3 ps of setup here.

The stage leaves these cells as they are:

================================ ===== ==============================================
Cells                            Count Reason
================================ ===== ==============================================
Clock tree buffers and inverters 1,957 They set the clock arrivals, the core tree's
                                       skew and every hold check that the route
                                       stage repaired.
Clock gates                      182   They are part of the clock tree.
Gray pointer groups              236   The bits' delay and spread limits (600 and
                                       150 ps) rest on these cells, which the Gray
                                       pointer report checks apart from the stage.
Synchronizer stages              142   A slower flop resolves more slowly. These are
                                       the 106 stages of ``dpd_sync``, the 20 of the
                                       reset synchronizers and 16 tie cells that
                                       carry their names.
================================ ===== ==============================================

The clock tree is found from the database's clock nets, the clock gates from
their Liberty class, the Gray groups from the floorplan's groups and the
synchronizers from their RTL names, so the stage needs no name of this layout.

Results
-------

The stage changed 20,348 cells and took 241 s::

   FLOW-RECOVER 5610 cells SL to R
   FLOW-RECOVER 4066 cells downsized
   FLOW-RECOVER 3682 cells SL to L
   FLOW-RECOVER 9090 cells L to R
   FLOW-RECOVER after flow setup 6.7 ps, hold 4.0 ps
   FLOW-RECOVER after func setup 6.7 ps, hold 4.0 ps
   FLOW-RECOVER after shift setup 413.0 ps, hold 4.0 ps

Most of the downsized cells are buffers and inverters (2,345 BUFx4 to BUFx3,
868 BUFx3 to BUFx2 and 401 INVx2 to INVx1). Its routing session routed the
wires of 6,190 nets again. From the routed layout to the checked final layout the flow took
5 minutes 16 s. Sign-off's four checks passed::

   PASS  placement    4 of 4 items passed, 40 s
   PASS  slack        42 of 42 items passed, 669 s
   PASS  power        8 of 8 items passed, 1280 s
   PASS  routing      6 of 6 items passed, 1314 s
   figures: die_area_um2=39891 core_area_um2=38151 cell_area_um2=16867 wire_length_um=5.9242e+05 power_mw=100.49 period_ns=0.94118 setup_slack_ns=0.011168 hold_slack_ns=0.006121

The logic figure is sign-off's power_mw less its macro_power_mw, at SS on the
workload run. The classes and the leakage by threshold voltage come from the
power table script on each run's power check.

============================================ =========================== ===========================
Figure                                       Release 1.2 (baseline)      Run 27
============================================ =========================== ===========================
Power at SS, workload run                    101.795 mW                  100.485 mW
Macros                                       65.705 mW                   65.705 mW
Logic                                        36.090 mW                   34.781 mW
Clock tree, registers, combinational         6.263, 15.122, 14.705 mW    6.263, 15.108, 13.409 mW
Internal, switching, leakage                 50.923, 12.787, 2.084 mW    50.160, 12.719, 1.606 mW
Leakage of LVT, RVT and SLVT cells           0.287, 0.132, 0.634 mW      0.219, 0.149, 0.206 mW
LVT, RVT and SLVT cells                      24,067, 70,629, 13,324      18,659, 85,329, 4,032
SLVT share of the cells                      12.3%                       3.7%
Setup at SS, func and shift                  +22.8 ps, +416.1 ps         +11.2 ps, +416.1 ps
Hold at FF, func and shift                   +7.3 ps, +7.3 ps            +6.1 ps, +6.1 ps
Flow's own setup and hold, final stage       +15.5 ps, +7.7 ps           +6.6 ps, +4.0 ps
Cell area, placed cells                      16,928 um2, 108,020         16,867 um2, 108,020
Wire length                                  592,494 um                  592,423 um
Workload energy                              2,306.0 nJ                  2,276.3 nJ
Run time of the four checks                  1,663 s                     1,318 s
============================================ =========================== ===========================

The block's own logic draws 1.309 mW (3.6%) less, and the macros the same.
Nearly all of it is combinational: internal power fell by 0.764 mW and
leakage by 0.479 mW, of which SLVT leakage gave 0.428 mW. The registers drive
lighter loads and save 0.014 mW, and the clock tree is unchanged.

On the way
----------

- ``repair_timing -recover_power`` changed no cell of this layout in four
  trials (Tools, section Power recovery), so the stage changes cells
  itself.
- With the threshold swaps made inside the routing session, 31,473 nets were
  routed again, and the stage stopped on a hold slack of -3.4 ps in every
  mode. The swaps now come before the session.
- A trial that charged a slew violation only to the cell of the failing pin
  left 45 pins up to 4.9 ps over the 320 ps slew limit, most of them loads of
  one buffer, and the stage stopped. A violation is now charged to the changed cells on the
  pin's net.
- The stage first compared the database's names with the timer's, which
  differ for names with brackets, and never tried those cells. The run above
  is on the corrected stage. The only cells that it added are 43 tie cells,
  and sign-off's figures did not change.

Checks on the layout
--------------------

The floorplan check passed, with SLVT at 3.7% of the cells. ``make
equiv-final`` proved the routed netlist equal to the RTL in 32 s. ``make
flow-recover-bad`` saw the stage fail on margins of 1000 ps in 81 s, and
``make flow-recover-limits-bad`` saw it fail on setup and on 489 new slew,
capacitance and fanout violations, with every change kept, in 128 s. The kept
structures kept their figures. ``make check-tree`` gave release 1.2's core
tree, and ``make check-gray`` its widest bit spread (21.6 ps at SS), with
every pointer's delay within 0.1 ps of release 1.2's::

   tree: SS core_clk 18038 registers and 10 macro pins, insertion 282.5 ps, skew 32.8 ps, pass
   gray: PASS, report in build/checks/gray_report.rst, 173 s

Not checked
-----------

- Only four sign-off checks ran. DRC, LVS, IR drop, the rtl, gate simulation,
  electrical, clocks and the other checks, and the scan shift and four-state
  reset simulations, have not run on this layout.
- ``runs/signoff.csv`` still holds run 24's figures, so a release run needs
  ``make record`` first.
- Sign-off's setup slack is 4.6 ps above the flow's, so the flow's margin
  leaves some slack unspent. The stage orders its changes by slack alone, not
  by each cell's switching activity.
