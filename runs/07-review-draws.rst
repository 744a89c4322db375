Review draws and the sharper restart run
========================================

After run 6, sign-off's sampled checks were drawn again with ``--seed``, on
the layout of run 6:

=================================== ================= ===========================
Check and draw                      Result            Survivors or note
=================================== ================= ===========================
drc, ``--seed 2``                   pass, 85 windows  none
drc, ``--seed 3``                   pass, 85 windows  none
mutants, ``--seed 2``               27 of 30, 19/20   26, 6, 11, 105
=================================== ================= ===========================

Together with run 6, the DRC deck has run on three draws of 85 of the die's
425 windows, with no violation.

Two of the mutant survivors pointed at gaps in the restart run. Mutant 26
(``u_lane_rx0.full`` stuck at 0 at the overflow toggle) survived because only
lane 2 filled its buffer, and mutant 6 (``u_lane_rx3.head_valid`` inverted in
the drop count) because no lane arrived late by a known number of words.
Commit 85a92f3 fills every lane's buffer and then requires a release on that
lane's first word after the loss, and makes each lane in turn arrive 12 and 13
words late: twelve drops must release, and the thirteenth must set lane_lost
of that lane alone. Both mutants now fail the bench. The other two are not
visible at the ports. Mutant 11 inverts a gain register that is read an even
number of times through its own hold path, so the gain that is used is
unchanged. Mutant 105 changes only what the register port copies after the
acknowledge, and the interface requires the host to hold its words until
then.

=================================== ================= =================
Figure                              Before            After (85a92f3)
=================================== ================= =================
Mutants, sign-off draw              28/30, 18/20      28/30, 18/20
Mutants, ``--seed 2``               27/30, 19/20      29/30, 19/20
Simulated time of the nine runs     694 us            712 us
Lines and branches covered          99.9%, 99.4%      99.9%, 99.4%
=================================== ================= =================

Run 7 is the whole ``signoff run`` with ``--record`` on commit 85a92f3. The
RTL and the layout are those of run 6, so the project's own checks were not
run again.

Run 7 ended with SIGNOFF PASS, 28 checks passed and six not applicable, in
50 minutes, with the layout figures of run 6 (setup +18.7 ps at SS, hold
+9.9 ps at FF, 108.5 mW, IR drop 1.26%). Its draw of mutants leaves 19 and 23
over all modules and 108 and 110 in control logic, as ``tb/README.rst``
describes.
