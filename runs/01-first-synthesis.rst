First synthesis and the choice of TAPS
======================================

Synthesis of commit e427f5c at the SS corner, with TAPS = 2, gave the counts
below (``build/synth/cell_summary.txt``). The plan expected about 52,000
synthesized cells at TAPS = 2 and about 60,000 at TAPS = 3.

================================= ============ ===========
Figure                            Plan         Synthesis
================================= ============ ===========
Standard cells                    52,000       94,892
Flops                             15,500       20,339
Clock gates                                    182
Cell area (um2)                                14,250
LVT / RVT / SLVT share                         19.7 / 68.0 / 12.3 %
================================= ============ ===========

A unit synthesis of the injector gave 7,287 cells at TAPS = 2 and 10,785 at
TAPS = 3, so TAPS = 3 would add about 14,000 cells to the block. TAPS = 2, the
smallest accepted value, is therefore the one nearest the planned 50,000 placed
cells, and it is fixed in ``rtl/dpd_pkg.sv``.

The count is nearly twice the plan's. Each real 16 x 17 multiplier with its
operand multiplexers, rounding and saturation takes about 1,000 to 1,300 cells
with the barred cells of the flow (no half-adder and no fractional-drive
cells), the full-adder cells' inverted outputs bring about 17,000 inverters,
and the pipelines hold about 5,000 more flops than planned. The planned size is
corrected to about 100,000 placed cells, which the specification's section on
size records. Nothing was padded or cut.
