==========================================
Top level: grid-only IR drop, strap sizing
==========================================

1 Run
=====

The top-level power grid was analysed before the first placement to size the M7, M8 and
M9 straps (``make top-ir-grid``, script ``flow/top/ir_grid.tcl``). The load is the
one that the design review set for this sizing (finding DR-10), not a workload's: 15 mW
on each tile, taken at its own supply pins, and 10 mW in the spine, spread evenly over its 1,791 tap cells, which are the only cells placed at
that stage. Every rail runs at 0.7 V. Each rail is fed at the bump map's feed points,
three points on every top-metal strap of its net that lies whole under a 20 um bump pad.
The resistances are the kit's: M7 0.40, M8 0.34 and M9 0.36 ohm a square, and 8.2 ohm
for a V6 or V7 cut and 6.3 ohm for a V8 cut.

The tile's own abstract did not exist yet. The run used a stand-in abstract of the
planned outline, 97.2 x 97.2 um, with its signal pins on the north edge and its VDD and
VSS pins on M6, 0.288 um wide every 5.4 um, as the tile's grid settings plan them. The
die is 430.8 x 260.6 um, with the tiles placed R0 in the south row and MX in the north
row, 10 um channels and a 50 um spine.

2 Results
=========

The worst drop of each rail for five strap sizes is listed below, in percent of 0.7 V.
The first row is the grid that ``flow/top/pdn.tcl`` builds.

============  ============  ==========  ============  ==========
M7 straps     M8 and M9     VDD         VDD_DEC       VSS
width/pitch   width/pitch
============  ============  ==========  ============  ==========
0.544 / 5.4   2.0 / 10      0.61        0.72          0.82
0.288 / 5.4   2.0 / 10      0.67        0.87          0.88
0.544 / 10.8  2.0 / 10      0.74        0.98          0.84
0.544 / 5.4   1.0 / 10      0.70        1.22          1.21
0.288 / 10.8  1.0 / 10      0.93        1.93          1.44
============  ============  ==========  ============  ==========

The figures of the chosen grid per rail are listed below, from the run's summary.

=========  =====  ===========  ============  ==========  =============  ==========================
Rail       Bumps  Feed points  Load (mW)     Worst (mV)  Average (mV)   Worst place
=========  =====  ===========  ============  ==========  =============  ==========================
VDD        9      27           10            4.24        1.18           east end of the spine rows
VDD_DEC    18     108          120           5.04        2.62           tile 3 (south, east)
VSS        18     108          130           5.73        3.17           east end of the spine rows
=========  =====  ===========  ============  ==========  =============  ==========================

The drop depends most on the M8 and M9 widths, which carry the current sideways from the
bumps, and less on M7, which only brings it down to the tile pins. M8 and M9 carry no
signals, so they stay at 2.0 um. The M7 straps of 0.544 um every 5.4 um take a fifth of
the M7 tracks.

3 Judgement
===========

The top's share of the static drop is 2.0% of 0.7 V at the sign-off load. The 15 mW a tile
is 1.25 times the estimate of 12 mW, so the chosen grid, at 0.82% on the worst
rail, holds under half the share at the larger load. The margin is kept for a tile whose
current is less even than a uniform block, and for feed points that may differ from the
final bump pads.

4 Not checked
=============

The run did not use the tile's real abstract, nor any workload's power distribution.
Current density was not judged; the kit sets no limits for it. The tile's own drop (its
0.4% share) is analysed in the tile's run and adds to these figures. The sign-off
command's ir check, which needs a routed layout and the workload's power, has not run.

Rerun on the tile's own outline
===============================

With the tile's own abstract (95.688 x 97.2 um) the die is 424.8 um wide, and the bump map
and feed points were made again from the new grid (``make top-bump-map top-ir-grid``, at
commit 9efda43). The chosen straps then drop as listed below, with the same loads.

=======  ===========  ========  ========  =======
Rail     Feed points  Power mW  Worst mV  Worst
=======  ===========  ========  ========  =======
VDD      27           10.0      3.32      0.47%
VDD_DEC  108          120.0     5.25      0.75%
VSS      108          130.0     5.00      0.71%
=======  ===========  ========  ========  =======
