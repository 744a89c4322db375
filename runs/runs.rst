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
==== ==================== ================= ========= ========= ========= ========== ===== ============= ===============

Run 3 gives sign-off's figures (``--only logic,timing,layout,decks,goals``).
Run 4 gives the flow's own figures, and its crossing check passed in
sign-off. Records: ``01-first-synthesis.rst``, ``02-first-placement.rst``,
``03-first-signoff.rst`` and ``04-reset-and-crossings.rst``.
