=========================================
Tile and top on the 52% tile outline
=========================================

1 Runs
======

The tile's core was sized for 34% growth from synthesis to routing (1.12 for scan, 1.20
for the tree and repair), and the routed tile of the first whole sign-off grew 18%, so it
routed at 45.5%. From commit 0a53604 the core is the synthesized area (3,383.8 um2) times
1.18 over 0.52, near-square with an even number of rows. The tile and then the top were
rebuilt on 8 threads with ``make tile-handoff`` and ``make top-handoff``, and judged by the
flow's reports and by sign-off runs without the bench, DRC and LVS groups
(``signoff run ... --only size,equiv,structure,crossings,placement,grid,routing,power,ir,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 6``).

2 Tile
======

The first build kept the hold margin of 10 ps. It routed with no router marker and 0.0% of
the die above 100% at global route (the tightest gcell at 94%), at setup +177.0 ps and
hold +10.4 ps at FF in the flow's final report. The first whole sign-off had read hold 1.8
ps below the flow (+8.6 against +10.4 ps), so the hold margin was raised to 15 ps for the
10 ps that the design keeps at every level. That build added 95 hold buffers and lost 14.5
ps of setup, and its sign-off run passed every group that it ran.

=============================  ======================  =====================  ==============
Figure                         First pass (sign-off)   52% outline, hold 15   Limit or goal
=============================  ======================  =====================  ==============
Die                            95.688 x 97.200 um      89.964 x 90.720 um
Die area                       9,300.9 um2             8,161.5 um2            8,180 um2
Core                           93.528 x 93.960 um      87.804 x 87.480 um
Utilization after routing      45.5%                   52.1%                  52%
Placed cells                   26,519                  26,758
Setup, func, SS                +176.0 ps               +179.8 ps              0
Hold, func, FF                 +8.6 ps                 +13.6 ps               0
Static IR at the load          0.194%                  0.228%                 0.4%
Router markers                 0                       0                      0
=============================  ======================  =====================  ==============

The sign-off run took 11 min 13 s and ended PARTIAL, with 18 groups passed and the
bench, coverage, mutants, gate simulation, DRC and LVS groups not run.

3 Top
=====

The first top build on the new tile failed in detailed routing with 55 M5 spacing
violations, all at y = 98.96 um, one every 5.4 um along the south tiles' pin edge::

    violation type: Metal Spacing
        srcs: net:VSS net:net10597
        bbox = (17.7600, 98.9630) - (17.7840, 99.0330) on Layer M5

The spine's M5 straps (5.4 um pitch) ended 0.21 um above the tile edge, and on the
narrower tile some tile pins stood directly beneath a strap's end, so the one M5 track
out of such a pin was blocked. On the first-pass tile no pin had fallen under a strap. The
tile grid's halo now keeps the spine's M5 and M6 straps 2.16 um off every tile, as the
placement halo keeps the rows (commit 51bc3ea). The next build routed with no violation.

Its sign-off run failed ir, because the bump feed points were still those of the 424.8 um
die and lay on no strap. The bump map was renewed for the new die (8 columns: 8 VDD, 16
VDD_DEC and 16 VSS bumps, commit fa3cf1d), and a run of power and ir alone then passed.
The goals group failed only for want of the bench's figure, since the bench was not run.

=============================  ======================  =====================  ==============
Figure                         First pass (sign-off)   52% outline            Limit or goal
=============================  ======================  =====================  ==============
Die                            424.764 x 260.550 um    401.868 x 247.590 um
Die area                       110,671 um2             99,498 um2             99,800 um2
Placed cells outside tiles     42,075                  42,122
Setup, func, SS                +94.3 ps                +101.7 ps              0
Hold, func, FF                 +10.6 ps                +11.1 ps               0
Clock skew, top registers      17.9 ps                 25.3 ps
Global route overflow          2,166 tracks            888 tracks
Static IR, worst rail          0.754% (with tiles)     0.647% (top alone)     2.0%
=============================  ======================  =====================  ==============

The IR figure of the new top counts the top's own 14.02 mW only, since the tile's
power is counted by the sign-off only from a passing whole run of the tile on the same
GDS, which did not exist yet. The sign-off run took 14 min 1 s.
