Sign-off passed
===============

Run 6 is ``make signoff`` on commit 6ecaf49: synthesis of the changed LMS
engines, the layout flow to GDS, the whole ``signoff run`` with ``-j 4`` in
both modes at SS, TT and FF, and the project's own checks. Sign-off ended
with SIGNOFF PASS, 28 checks passed and six not applicable, in 52 minutes.
The ECO stage had nothing to mend and left the routed database unchanged.

Excerpts of the report:

::

   PASS  rtl          7 of 7 items passed, 2417 s
           note: not a full proof: 2539 of 61847 compare points rest on 20000 random cycles
   PASS  gatesim      18 of 18 items passed, 2577 s
   PASS  slack        42 of 42 items passed, 792 s
           note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates:
           the timing views are typical only
   PASS  ir           2 of 2 items passed, 2095 s
   PASS  drc          3 of 3 items passed, 2868 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3092 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS keflavik_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============ ============
Figure                          Run 5        Run 6
=============================== ============ ============
Setup slack, func SS            +35.6 ps     +18.7 ps
Hold slack, func FF             +9.2 ps      +9.9 ps
Hold slack, func SS             +26.2 ps     +29.2 ps
Setup slack, shift SS           +434.0 ps    +434.8 ps
Core clock skew                 29.9 ps      26.6 ps
Core clock latency              274.8 ps     258.1 ps
Placed cells                    107,621      108,211
Power, workload                 108.6 mW     108.5 mW
Static IR drop                  1.25%        1.26%
DRC, routing faults             0, 0         0, 0
Lines and branches covered      99.9, 99.4%  99.9, 99.4%
Mutants, all and control        25/30, 16/20 28/30, 18/20
=============================== ============ ============

Not judged by this run: the DRC deck ran on a sample of 85 of the 425 windows,
the macros have typical views only, so their paths, power and drop are
estimates, and LVS traces metal and vias to the cells' pins without device
extraction, because the kit has no LVS deck. Two mutants survive and are
listed in the bench's notes.
