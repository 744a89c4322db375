Reset synchronizers, port buffers and crossings
===============================================

Run 3 failed the crossing check because ``core_rst_n`` reached the D pins of
about 5,800 synchronously reset flops. Adding two plain stages after each
reset synchronizer (commit 7f25358) left 5,819 such crossings: synthesis had
merged the test-mode reset bypass into the logic cones, so the raw reset still
reached the data pins through them. With the synchronous reset taken from the
plain stages alone, which are scan flops (commit 2f8821c), 2,274 crossings were
left, all of the planned kinds. With their entries in the configuration
(commit ae14e20) the check passed 11 of 11 items.

The same rebuilt layout of commit ae14e20 buffers every port (commit d8ed932),
which answers the electrical check's 203 unbuffered ports; that check was not
run again.

==================== =================== ===================
Figure               Run 3               Run 4
==================== =================== ===================
Synthesized cells    94,892              95,843
Flops                20,339              20,359
Starting utilization 51.9%               52.2%
core_clk setup       +17.4 ps (flow)     +27.9 ps (flow)
core_clk hold        +5.4 ps (flow)      +10.3 ps (flow)
Unlisted crossings   5,827               0
==================== =================== ===================

Not run on this layout: the whole sign-off, so slack, electrical, rtl and the
decks have sign-off figures from run 3 only.
