Runs 28 to 34: release 1.3, the power recovery
==============================================

Release 1.3 keeps release 1.2's function, bench, footprint and clock plan and
cuts the power of the block's own logic, which is sign-off's power less its
macro power at SS on the workload run (``logic_power_mw``, at most 30.6 mW).
Release 1.2 drew 36.09 mW (run 24). Run 34, ``make record`` at commit
ea527a7, draws 27.66 mW, 23.4% less, with setup at +12.4 ps and hold at
+5.2 ps. Four changes brought it there, each judged on a layout of its own:
clock gates that synthesis infers for registers with an enable, clock gates on
the pipeline stages, a rebuilt clock tree and the power recovery stage of run
27.

Judging
-------

Run 28 is ``make stage-power`` on release 1.2's layout, at the clock tree
stage (the judging stage) and on the routed layout with the checks'
extraction. It runs the locked bench's workload on the stage's netlist, counts
every net's toggles in three windows and times the power at SS. The windows
are the whole run (22,653 ns), the configuration phase up to the first
``s_axis_c*_tvalid`` (7,358 ns) and the traffic after it (15,296 ns). On
the routed layout the measurement gives 36.094 mW against sign-off's 36.09 mW,
and each class agrees within 0.05 mW. The clock tree stage reads 36.401 mW,
0.3 mW above the routed layout, because its wires are estimated from the
placement. The reports are ``stage_power_cts_1.2.rst`` and
``stage_power_final_1.2.rst``.

Each later layout was judged by sign-off's slack, power and goals checks
(``--only slack,power,goals`` with its own ``--out``) and by the clock
tree report.

======  ==========================================  ===========  =========  =========  ============================
Run     Change                                      Logic (mW)   Setup      Hold       Core tree skew, insertion
======  ==========================================  ===========  =========  =========  ============================
24      release 1.2                                 36.09        +22.8 ps   +7.3 ps    32.8 ps, 282.5 ps
29      inferred clock gates (a10db2f)              31.46        +24.0 ps   +3.5 ps    47.1 ps, 306.0 ps
30      run 29, tree without BUFx12f                31.28        +20.1 ps   +7.6 ps    82.0 ps, 342.3 ps (fails)
31      pipeline clock gates (5aa61c2)              27.54        +24.9 ps   +8.8 ps    47.4 ps, 310.3 ps
32      run 31 with the recovery stage (f202df7)    not judged   flow +7.1  flow +4.5  scan shift failed
33      test enables on scan_en (736c706)           27.02 (1)    +12.1 ps   +0.3 ps    81.0 ps, 358.2 ps (fails)
34      memory wrappers ungated (ea527a7)           27.66        +12.4 ps   +5.2 ps    50.4 ps, 300.6 ps
======  ==========================================  ===========  =========  =========  ============================

(1) From the first part of a ``make record`` that was stopped once the
clock tree report had failed.

Run 29. Synthesis turns every enable that 4 to 64 register bits share into a
clock gate of the RTL's own cell, ``ICGx1_ASAP7_75t_L``, and leaves the
registers behind the RTL's 182 gates alone. It gated 3,652 bits with 107 gates,
which took 4.6 mW off the logic, mostly from the registers' clock pins
(registers 15.12 to 12.11 mW, clock tree 6.26 to 5.19 mW). 564 bits keep
their multiplexer, because their enables come late or from untimed paths. Synthesis was chosen over
gates written into the RTL because the enables are spread over twenty
modules, synthesis groups the bits by enable and leaves out the sets that
don't pay, and the equivalence check proves the result with the gates read as
enables. The clock tree stage hangs each macro on the tree above every gate
(case Q1 of the design review): the first layout hung six macros past one
gate each.

Run 30 took BUFx12f out of the tree's buffers, to shrink the shared upper
tree, which drew 3.27 mW in release 1.2. The clock tree fell by 0.08 mW only,
and the core tree's skew rose to 82.0 ps with 342.3 ps of insertion, over its
limit, so the change was not kept. The upper tree drew 1.96 mW in run 34,
because its buffers drive fewer sinks once the gates stand in for their
registers.

Run 31 added 55 gates on the pipeline stages of the basis builders, the mixer,
the injectors and the LMS engines (Keflavik-DPD specification, section
Pipeline clock gates). Each gate opens only in the slot steps or for the valid
operations whose values the next stage takes, and ``make check-units``
shows every changed unit equal to release 1.2's on every cycle of the bench's
thirteen runs. The free-running registers fell from 6,475 to 483, and the
logic by a further 3.9 mW.

Run 32 added the recovery stage. Its scan shift check then failed 15 of the 16
core chains, because synthesis ties the test enable of the gates that it
infers low, so their registers got no clock in shift mode. The scan swap stage
now connects each such test enable to ``scan_en`` (run 33), and the shift
passes all 21 chains. Run 33's clock tree report failed: the delay lines'
write data and address registers sat behind inferred gates and came 40 to
60 ps after their macros, which set the core skew to 81.0 ps. Run 34 leaves
the memory wrappers' registers out of the inferred gates (90 gates for 2,932
bits), and the tree is back to 50.4 ps.

Release 1.3 against release 1.2
--------------------------------

Sign-off's figures come from run 24 and run 34 (``make record``), the
windows from ``make stage-power`` on the routed layouts (runs 28 and 34).
The clock tree figures come from the clock tree report (``make
check-tree``) on each routed layout.

=============================================  =====================  =====================
Figure                                         Release 1.2 (run 24)   Release 1.3 (run 34)
=============================================  =====================  =====================
Logic power, whole workload                    36.09 mW               27.66 mW (-23.4%)
Logic power, configuration phase               19.29 mW               6.48 mW (-66.4%)
Logic power, full traffic                      44.71 mW               37.89 mW (-15.3%)
Clock tree: gates                              0.08 mW                0.23 mW
Clock tree: buffers and inverters              6.18 mW                4.66 mW
Registers                                      15.12 mW               9.91 mW
Combinational logic                            14.71 mW               12.86 mW
Leakage, whole block                           2.08 mW                1.65 mW
Macros (Liberty and fixed)                     65.71 mW               65.69 mW
Clock gates, registers behind them             182, 8,864             327, 17,788
Free-running registers (no enable)             6,475                  483
Clock tree buffers and inverters               1,957                  2,002
Core tree skew, insertion                      32.8 ps, 282.5 ps      50.4 ps, 300.6 ps
Lane trees skew, insertion (largest)           9.8 ps, 157.9 ps       10.4 ps, 152.7 ps
Setup at SS, func and shift                    +22.8 ps, +416.1 ps    +12.4 ps, +429.0 ps
Hold at FF, func and shift                     +7.3 ps, +7.3 ps       +5.2 ps, +5.2 ps
SLVT share of the cells                        12.3%                  3.9%
Placed cells                                   108,020                106,598
Cell area, utilization                         16,928 um2, 55.5%      16,711 um2, 54.9%
Wire length                                    592,494 um             601,004 um
=============================================  =====================  =====================

The goal is met in the full traffic too, not only through the configuration
phase (case Q2): the traffic window draws 15.3% less than release 1.2's. Most
of the configuration phase's saving comes from the pipeline gates, which stay
shut while no slot runs. In the traffic the inferred gates and the recovery
stage give most of the saving, and most pipeline gates pass 69 to 93% of the
edges. The static IR drop is in the release run's record.

Logic power by unit, in mW, from the routed layouts:

================================================  ==========  ==========  ==================  ==================  ============  ============
Unit                                              Whole, 1.2  Whole, 1.3  Configuration, 1.2  Configuration, 1.3  Traffic, 1.2  Traffic, 1.3
================================================  ==========  ==========  ==================  ==================  ============  ============
Injectors                                              10.89        9.48                4.16                0.54         14.29         13.78
Crossband mixer and NCOs                                7.61        6.29                2.45                0.37         10.21          9.15
LMS engines, without their macros                       5.43        3.08                3.69                0.38          6.36          4.37
Clock tree shared by units, from the clock ports        3.27        1.96                3.27                1.96          3.27          1.96
Basis builders                                          3.27        2.58                1.24                0.26          4.30          3.71
Delay lines, without their macros                       2.19        1.40                1.62                0.73          2.52          1.75
Deskew and lane receivers                               1.59        1.12                1.43                0.94          1.70          1.23
Register bridge and file                                0.85        0.89                0.84                0.88          0.86          0.90
Capture wrappers, without their macros                  0.33        0.26                0.33                0.26          0.34          0.27
Slot sequencer                                          0.30        0.26                0.09                0.05          0.40          0.36
Output FIFOs                                            0.29        0.31                0.12                0.11          0.38          0.40
Reset synchronizers                                     0.03        0.02                0.03                0.02          0.03          0.02
Logic shared by units                                   0.02        0.01                0.00                0.00          0.03          0.01
Top level: port buffers, scan enable and glue           0.02        0.00                0.02                0.00          0.02          0.01
Logic                                                  36.09       27.66               19.29                6.48         44.71         37.89
================================================  ==========  ==========  ==================  ==================  ============  ============

The clock gates
---------------

The tree builder places each gate by its registers. At the detailed
placement of run 31 a gate stood on average 19.5 um (Manhattan) from the
centroid of its registers, and 3.3 um after the clock tree stage. A step that
moved the gates to that centroid before the tree was tried, and after the tree
the gates again stood 3.3 um from their registers, so it was not kept. In run 34 the inferred gates pass 0 to 99% of their clock's edges, and
the busiest are listed in ``power_table.rst``.

Every gate's test enable is on ``scan_en``. Where registers behind a gate
have a synchronous reset, the gate's enable includes the reset. Synthesis
gates the registers' whole load condition, reset included, and
``equiv-final`` would fail on a gate that stayed shut in reset, since its
registers would keep their value. The LMS engine's pipeline gates open while
the reset is held. Every macro clock pin hangs on
the core tree above all gates, and the clock tree report fails on one that
does not (``check-tree-gated-bad``).

Checks on run 34's layout
-------------------------

``make record`` passed lock, design, bench, size, placement, routing,
slack, power, sdc, constrained and exceptions, and failed only goals, on the
pending row of the goal, which the goal no longer needed. The row is removed.
The clock tree report, the Gray pointer report, the scan shift through all 21
chains and ``equiv-final`` passed on the layout, and ``make
check-units`` on the RTL. The whole sign-off and every own check ran in the
release run.

Reports generated from run 34: ``power_table.rst``,
``clock_tree_1.3.rst``, ``gray_report_1.3.rst``,
``stage_power_cts_1.3.rst`` and
``stage_power_final_1.3.rst``, and the layout picture.
