First routed layout and sign-off
================================

The flow took the netlist of commit e427f5c, with the layout constraints of
commit 605e286, through the clock trees, global and detailed routing and the
GDS in about six minutes on four threads. Sign-off then ran every check but
the function group (``--only logic,timing,layout,decks,goals``) in 35 minutes
and 40 GB at most.

Results
-------

============ ======== =======================================================
Check        Verdict  Lines of the report
============ ======== =======================================================
slack        PASS     42 of 42; setup +22.6 ps (func, SS), hold +4.6 ps (FF)
clocks       PASS     40 of 40; skew 30.8 ps, latency 250.0 ps
ir           PASS     1.27% (8.86 mV), limit 2.5%
routing      PASS     0 router violations, 575,373 um of wire
drc          PASS     0 violations; 39,448 markers in 15 stock rules
lvs          PASS     7 of 7, macros as black boxes
power        PASS     108.8 mW, of which macros 65.7 mW (estimates)
crossings    FAIL     5,827 crossings with no [[crossing]] entry
electrical   FAIL     203 ports meet logic with no buffer between
rtl          FAIL     5 of 20,346 registers in the LMS multipliers differ
goals        ERROR    the bench figures come from the function group
============ ======== =======================================================

Diagnosis and fixes
-------------------

The crossing search traced ``core_rst_n`` through the clear pins of the reset
synchronizers into the D pins of every synchronously reset flop, because the
synchronizer's output asserts asynchronously. Each reset synchronizer now adds
two plain stages that give the synchronous reset, and only the port gates of
``tready``, ``tvalid`` and ``reg_ack`` take the asynchronous output (commit
7f25358). The remaining crossings (Gray pointers, bridge levels and held
words, elastic buffer words, reset synchronizers) are listed in the sign-off
configuration with their schemes.

No port had a buffer, so placement now runs ``buffer_ports`` before global
placement (commit d8ed932).

The rtl check found five registers of the LMS engines' partial-product rows
that synthesis recoded (``u_lms*.partial_row``), while equivalence with the
synthesized netlist passed. They are listed under ``[[retimed]]``, so what they
feed rests on the check's random runs.

The run was made before the bench figures existed in the same run. A whole
sign-off runs the bench first.
