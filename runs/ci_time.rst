==============================
Continuous integration time
==============================

1 Runs
======

The CI of the first full pass built both levels to GDS and ran every own check on the
routed layouts: 21 steps in 49 min 56 s on a clean checkout of a97a740. From commit
44ea81b, CI keeps what the requirements put there (the bench groups with coverage and
mutants at both levels, the tile through detailed placement with the checks of every
stage, its equivalence, early sign-off of both levels, the floorplan and scan check, and
the bad-input cases that need no routed layout), in two lanes side by side. The routed
layout checks moved to ``make checks``, which ``make signoff`` runs after both whole
sign-offs.

Each run below is ``env -i PATH=$PATH bash .ci/run`` on a clean clone with an empty build
folder.

==========  ========================  ===============  ====================================
Commit      Steps                     Wall time        Load on the machine
==========  ========================  ===============  ====================================
a97a740     21 of 21 passed           49 min 56 s      other jobs
44ea81b     13 of 13 passed           21 min 08 s      a tile sign-off and a top layout run
44ea81b     13 of 13 passed           20 min 41 s      a whole tile sign-off at 8 threads
0d17aae     13 of 13 passed           17 min 38 s      a tile sign-off at 6 threads
8c487b9     13 of 13 passed           20 min 16 s      a whole top sign-off at 10 threads
97ed9cd     passed                    14 min 14 s      none known (the CI that the commit
                                                       landed with, 854 s by its report)
2a1eb7f     15 of 15 passed           18 min 41 s      none
be223e8     15 of 15 passed           15 min 48 s      two bench checks at 4 threads
de85267     19 of 19 passed           29 min 10 s      a whole top sign-off at 8 threads
                                                       and power runs at 4 threads
1341f74     19 of 19 passed           27 min 26 s      a top sign-off at 12 threads for its
                                                       first 9 minutes
0ed6981     19 of 19 passed           24 min 17 s      none (two lanes)
7de95b4     19 of 19 passed           20 min 28 s      none (three lanes)
==========  ========================  ===============  ====================================

2 Steps
=======

The step times of the last run (2a1eb7f) are listed below. The top's bench groups,
mutants above all, set the wall time, since the other lane takes about 17 minutes in all.

=======================  ========
Step                     Time
=======================  ========
lock                     5 s
ci-bench-top             1,109 s
ci-bench-tile            637 s
tile-synth               11 s
tile-place               18 s
tile-equiv               14 s
tile-early               92 s
tile-check               7 s
tile-check-cases         9 s
tile-stage-check-cases   12 s
top-synth                52 s
top-early                103 s
top-stage-check-cases    43 s
checks-upf-cases         4 s
checks-ir-power-case     4 s
=======================  ========

From commit 8c09f03 the top's synthesis waits for the tile's slow view, so CI builds the
tile through its views (about 2 minutes in the second lane) and the top's early sign-off
reads the tile's views at every corner and judges the paths through the tiles. CI now
also runs ``make tile-stage-check-cases`` and ``make top-stage-check-cases``: the layout
flows' own stage checks (constraints, supplies and grid, legal placement) on the placed
tile and top and on seven and nine bad-input recipes, about 10 and 15 seconds once the
layouts are placed, and about 35 seconds to place the top.

3 Three lanes
=============

In the run of 0ed6981 the lane that ran the tile's bench groups ahead of the layout steps
took 1,447 s and the top's lane 1,171 s. From commit 7de95b4 the tile's bench groups run
in a lane of their own, beside the top's and beside the layout and proof steps, which use
one to four cores each. The run of 7de95b4 took 1,216 s by the step table (1,228 s for
the whole of .ci/run), with the top's lane the longest. Its step times, and those of
0ed6981, are listed below.

==========================  ==========  ==========
Step                        0ed6981     7de95b4
==========================  ==========  ==========
lock                        7 s         8 s
ci-bench-top                1,164 s     1,208 s
ci-bench-tile               763 s       797 s
tile-synth                  13 s        14 s
tile-place                  20 s        53 s
tile-equiv                  15 s        38 s
tile-early                  106 s       129 s
tile-check                  14 s        19 s
tile-check-cases            40 s        41 s
tile-stage-check-cases      16 s        19 s
top-synth                   67 s        75 s
top-early                   109 s       124 s
top-stage-check-cases       52 s        83 s
checks-upf-cases            5 s         13 s
checks-ir-power-case        7 s         11 s
assertion-cases             59 s        100 s
proof-request-buffer        52 s        52 s
proof-request-buffer-cases  8 s         8 s
bench-occupancy             101 s       102 s
Wall time, step table       1,447 s     1,216 s
==========================  ==========  ==========

The layout steps take longer beside the two bench lanes than after the tile's, since the
machine's 15 cores are then shared by three lanes, but they end well before the top's
lane. The top's bench groups, mutants above all, now set the wall time.
