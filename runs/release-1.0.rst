Keflavik-DPD release 1.0
========================

Release 1.0 is commit 5ecf353. The repository holds no tag for it, and you
make the tag from the commit with ``git tag -a v1.0 5ecf353``. It is signed
off by run 12:
``make signoff SIGNOFF_FLAGS=--release`` on that commit, which built the
layout from the committed files, ran ``signoff run signoff/keflavik_dpd.toml
--release`` and then every project check. It ended with SIGNOFF PASS and every project check passed (make exit 0). The figures of run 12 and
the report excerpts are in ``10-release.rst``; ``runs/signoff.csv`` holds the
recorded figures that the release run compared with (run 10).

What it holds
-------------

- The RTL of ``keflavik_dpd`` at TAPS = 2 (``rtl/``), frozen at commit 6ecaf49
  and changed after it only for the four faults H1 to H4 of the design review:
  the register bridge around a core reset, the capture restart on a new
  alignment, the lane reset seen by the core from its first synchronizer
  stage, and RELEASE_CYCLE for a cancelled release.
- The bench (twelve runs), the reference model, the macro models and the
  project's own checks.
- The constraints of the ``func`` and ``shift`` modes, the layout flow from
  floorplan to GDS with its ECO stage, and the hand-off views that ``make
  views`` builds: GDS, LEF with the 20 M7 bands open, Liberty at SS, TT and FF,
  SPEF per corner, the netlists, and one resolved SDC per mode that sources
  nothing.
- The two results, generated from run 12: ``gray_report.rst`` (every Gray
  pointer's delay and bit spread at SS and FF) and ``restart_table.rst``
  (twenty link restarts with their release latencies).
- The specification, interface, integration notes and design review in
  ``doc/``.

Known limits
------------

- A transmit stall of one or two samples is not detected by the marker check,
  and moves the LMS pairing by that many samples until the next release or
  re-latch.
- Host bank accesses during adaptation faster than the specification's
  section on swaps allows can overflow a residual FIFO, which STATUS reports.
- The macros are the kit's with typical views only: macro timing, power and
  IR drop are estimates, and the GDS holds them as empty cells that the
  integrator fills.
- DRC is judged on a sample of 85 of the 425 windows, and LVS traces metal and
  vias without device extraction, because the kit has no LVS deck.
- IR drop holds within 2.5% at SS only with the top's M8 straps in pairs at
  most 20 um apart (integration notes, Power connection).
- The core tree's skew with the macros counted is 75.5 ps against the 80 ps
  limit, set by ``u_capture0``'s macro clock pin.
- Four mutants of the sign-off draw survive (19, 23, 107, 109); the bench's
  notes give the reasons.
