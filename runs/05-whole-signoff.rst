Whole sign-off in both modes
============================

Run 5 was the first whole ``make signoff``: synthesis and the layout flow from
an empty build folder to GDS (commit f7009e2, whose RTL is that of commit
ae14e20), the whole ``signoff run`` with ``-j 4``, and the project's own
checks. The layout repeated run 4 exactly (setup +27.9 ps and hold +10.3 ps
in the flow). Sign-off passed 26 checks and failed two:

::

   ERROR rtl          0 of 1 items passed, 3029 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (u_lms0.product[0][32], u_lms0.product[1][32], u_lms0.product[2][32] and 1 more)
   OPEN  mutants      1 of 2 items passed, 3347 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Mutants
-------

The bench gained checks that a user of the block relies on: single transfers
on each sink while its output buffer is full, a register port reset while a
bank read waits for bank_ready, a lane buffer filled behind a waiting marker
from four pointer positions, and a release before the carriers start, whose
pairing bases cross zero. The buffer fill showed that a lane holds 17 words,
its marker in the head register and 16 more in the buffer, where the interface
had spoken of a 16-word buffer. The interface and the specification now give
the 17 words, and the bench expects the loss at exactly the 17th word after
the marker; a copy of the RTL whose buffer fills one word early fails it. The
check then caught 28 of 30 mutants and 18 of 20 in control logic. The two
survivors that remain are a lane reset synchronizer stage that is never reset
(the lane reset then reaches the lane one edge later, while the core drains
the lanes anyway) and bit 30 of a transmit count, which needs about 4 s of
traffic. Both are listed in the bench's notes.

RTL check
---------

Without the ``[[retimed]]`` entry, the RTL check named the cause: four
registers of the LMS multipliers' partial-product rows had no partner.

::

   fail registers: 4 of 20367 registers' next states differ from the RTL:
     u_lms0.product[0][32], u_lms0.product[1][32], u_lms0.product[2][32], u_lms1.product[0][32]
   note: 4 registers of the final netlist have no partner: u_lms0.partial_row[0][0][32], ...

The top bits of the two rows reach the product only through their XOR, and
synthesis had moved one into the other. With ``[[retimed]]`` the check relies
on random cycles, which never start the LMS engines, since these need an
aligned link and a register write. The RTL now stores the XOR of the two top
bits in one register (commit 6ecaf49), six flops fewer, and the entry is gone.
The check then passed 7 of 7 items (run 6). It notes that 2,539 of 61,847
compare points, in the multipliers, rest on 20,000 random cycles; the
equivalence proof of ``make equiv`` covers the placed netlist against the RTL
in full.

==================== ==================== ====================
Figure               Run 5                Run 6
==================== ==================== ====================
Synthesized cells    95,843               95,291
Flops                20,359               20,353
Mutants, all         25 of 30             28 of 30
Mutants, control     16 of 20             18 of 20
rtl                  error                7 of 7
==================== ==================== ====================
