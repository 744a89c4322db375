ECO 1, first rule: whole sign-off of the change
===============================================

Run 14 is the first whole sign-off of ECO 1, ``signoff run
signoff/keflavik_dpd_eco1.toml -j 4 --record`` on the change's first rule
(an access admitted at a FIFO level of at most two pairs, no rule for COMMAND
swaps), built by ``make eco`` on release 1.0's rebuilt final database at
commit bfa1a07 with the draft RTL patch and the released bench. The ECO stage
copied 72 cells (70 gates and the two ``host_waiting`` registers) and removed
four gates; no placed cell moved. The review of the rule (cases E3 to E5 of
the design review) then changed it to a limit of one pair with COMMAND swaps
admitted alike, so this layout is not the one released, and its recorded
figures were replaced by run 15's.

::

   PASS  equiv        6 of 6 items passed, 246 s
   PASS  frozen       7 of 7 items passed, 384 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        42 of 42 items passed, 1946 s
   FAIL  rtl          5 of 6 items passed, 3140 s
           fail registers: 2 of 20373 registers' next states differ from the RTL: u_lms0.product[0][31], u_lms0.product[0][32]
           note: 1 registers of the RTL have no partner: u_lms0.partial_row[0][63]
           note: 1 registers of the final netlist have no partner: u_lms0.partial_row[0][0][31]
   PASS  gatesim      24 of 24 items passed, 3396 s
   PASS  mutants      2 of 2 items passed, 3922 s
           note: survivor 23 (all): ... u_deskew.stage2_count
           note: survivor 107 (control): ... u_lane_rx1.load
           note: survivor 109 (control): ... u_delay1.cross_index
   SIGNOFF FAIL keflavik_dpd_eco1 (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

Every check but one passed. Setup slack at SS was 29.248 ps and hold slack at
FF 5.897 ps, against 29.245 and 6.175 ps of release 1.0. Mutant 19, which
survived release 1.0's draw, was caught by the new lanestart check (case R3),
so the draw over all modules caught 29 of 30.

The rtl check could not pair one register of ``u_lms0``'s first
partial-product row: the RTL names it ``partial_row[0][63]`` and the netlist
``partial_row[0][0][31]``. The two product bits that it feeds were then
compared against unpaired logic and differed. The netlist's register is
release 1.0's, unchanged by the change, and release 1.0's own rtl check passed
on the same netlist names in run 12. The change's equivalence proofs cover
these registers in full: sign-off's equiv check against the patched netlist
passed, and ``make eco-check ECO_CHECK=equiv-final`` proved the routed netlist
equal to the patched RTL with every compare point (31 s). Run 15 repeats the
rtl check on the final rule.
