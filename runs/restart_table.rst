Twenty link restarts
====================

This is an excerpt of the log of the bench's run ``test=restart`` in run 6
(commit 6ecaf49, the whole sign-off of ``make signoff``). The rows are the same
as those of commit ae14e20. Each restart writes COMMAND
lane_restart with a new marker period P and new skews of the four lanes (in
words, up to six, with six on one lane each time), lanes 0 and 2 at +100 ppm
and lanes 1 and 3 at -100 ppm (swapped after ten restarts) and a new
MARKER_PHASE, for 322 us of simulated time. The latency column is RELEASE_CYCLE
minus the bench's own count of core cycles at the lane clock edge that writes
the last lane's marker. The two counters start at different edges, so only
the spread of the column carries meaning: it is 0 cycles over the twenty
restarts, against the limit of one. The RTL simulation cannot show the
synchronizers' one cycle of uncertainty, which the limit allows for. S_BASE
equals the expected marker sample in every restart, so the pairing step is 0.

::

   restart  P     skew        S_BASE  marker  RELEASE_CYCLE  latency
         0    32  6 0 6 1       837     837           9559       -1
         1    64  4 6 0 0      4635    4635          25980       -1
         2   128  1 6 6 0      8497    8497          42677       -1
         3   256  0 1 2 6     12359   12359          59372       -1
         4    32  6 0 3 5     16093   16093          75516       -1
         5    64  5 6 0 4     19827   19827          91658       -1
         6   128  4 6 6 0     23689   23689         108356       -1
         7   256  0 2 2 6     27807   27807         126160       -1
         8    32  6 0 4 2     31541   31541         142300       -1
         9    64  1 6 0 0     35275   35275         158446       -1
        10   128  4 6 6 0     39137   39137         175142       -1
        11   256  0 6 4 6     43255   43255         192946       -1
        12    32  6 0 2 2     46989   46989         209087       -1
        13    64  0 6 0 6     50723   50723         225234       -1
        14   128  5 5 6 0     54585   54585         241927       -1
        15   256  0 2 4 6     58703   58703         259734       -1
        16    32  6 0 0 0     62437   62437         275876       -1
        17    64  6 6 0 1     66171   66171         292020       -1
        18   128  3 6 6 0     70033   70033         308717       -1
        19   256  0 4 1 6     74151   74151         326517       -1

   INFO simulated 322.1 us
   FIGURE release_spread_cycles 0
   FIGURE pairing_step_samples 0
