=========================================
Tile sizing: first synthesis at 64 and 48
=========================================

1 Run
=====

The tile was synthesized at the slow corner (SS, 0.63 V, 100 C) with the project's
synthesis script and its register policy, once at each of the two values of ``VERTICES``
that map whole column groups. Both runs used the same RTL apart from the sizing parameter:
commit 9008f9f at 64 and commit 3d633ab at 48, whose only change to the logic is the
parameter and the peeler's port widths that follow it. Each ran with four threads
(``make tile-synth THREADS=4``).

2 Results
=========

The counts are listed below. Area is the cell area of the synthesized netlist, and the
slack is synthesis's own estimate of the layout.

==========  ======  ======  =========  =========  ========  ===========
VERTICES    Rounds  Cells   Registers  Area um2   SLVT      Slack ps
==========  ======  ======  =========  =========  ========  ===========
64          6       35,661  7,479      4,893.9    1.4%      +10
48          4       24,299  5,217      3,367.8    1.6%      +8
==========  ======  ======  =========  =========  ========  ===========

The plan takes the value that comes nearest 26,000 cells per tile. At 64 the tile is 37%
over, at 48 it is 7% under, so ``VERTICES`` is 48 and the window depth is four rounds.
The vertex array, with its weights and growth counters, and the merge arbiter's root data
are most of the difference, and both scale with the vertex count.

3 Not checked
=============

Neither run was placed. The eight tiles and the top together come to about 230,000
synthesized cells at 48, against the plan's 224,000 placed cells.
