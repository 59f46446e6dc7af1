======================================
Second whole sign-off of both levels
======================================

1 Run
=====

A clean clone of commit eb11716 was built and signed off with one command::

    make signoff THREADS=8 SIGNOFF_WHOLE_JOBS=8 SIGNOFF_WHOLE_FLAGS=--record

It built the tile and the top from synthesis to their hand-off views on the 52% tile
outline (runs/layout_52.rst) and ran the whole sign-off of the tile (20 min 32 s), which
ended SIGNOFF PASS with 27 checks passed and frozen, macros, antenna, rebuilt, levels,
faults and record not applicable, and of the top (35 min 48 s), which also passed. That
top had been synthesized while the tile was still being built, on the tile's ports alone
(34,211 cells), because the top's synthesis took the tile's view only where it already
existed. The following ``make checks`` found the view and synthesized and laid out the
top again (33,724 cells), the layout that main's builds had given. The top's synthesis
now waits for the view (commit 8c09f03), the GDS was written again from that database,
and the top's whole sign-off ran again on it in the same clone at commit 8c487b9
(``signoff run signoff/dunlin_ufd.toml --record -j 10``, 36 min 17 s): SIGNOFF PASS with
29 checks passed and frozen, antenna, rebuilt, faults and record not applicable. The
levels check found the tile's run passing on the same GDS and RTL, and both
die_area_um2 goals passed. The tile's figures below are from the first run, the top's
from the second, and runs/signoff.csv holds both.

The project's own checks (``make checks``) ran in the same clone at commit 5b3259e, whose
changes after eb11716 touch no layout script (section 4), and flat timing and the
per-rail IR, which read the sign-off runs, ran again after the top's second run. ``signoff
run --release`` ran at the tile in the same clone, started at eb11716 and brought to
5b3259e while it ran, and passed (23 min 22 s, 28 checks passed). It has not run at the
top on these layouts.

.. image:: signoff_52_top.png
   :width: 560px
   :alt: Routed top on the 52% tiles, eight tiles about the spine

.. image:: signoff_52_tile.png
   :width: 280px
   :alt: Routed tile at 52% utilization, pins along the north edge

2 Figures of the sign-off
=========================

The sign-off's figures of both runs are listed below. The top is timed on the tile's
Liberty views.

===================================  ==========================  ==========================
Figure                               Tile                        Top
===================================  ==========================  ==========================
Setup slack, func, SS                +179.8 ps (TT +297.2,       +101.7 ps (TT +276.8,
                                     FF +355.6)                  FF +353.5)
Hold slack, func                     +13.6 ps FF, +23.7 TT,      +11.1 ps FF, +18.2 TT,
                                     +39.6 SS                    +34.4 SS
Setup slack, shift, SS               +4,631.2 ps                 +463.3 ps
Clock latency, skew (SS)             171.5 ps, 5.9 ps            445.1 ps, 25.3 ps
Clock slew at registers              22.0 ps                     26.8 ps
Port skew                            2.6 ps                      3.9 ps
Synthesized cells                    24,473                      33,724 (229,454 at all
                                                                 levels)
Placed cells                         26,758                      42,122 outside the tiles
Utilization                          52.1%
Die                                  89.964 x 90.720 um,         401.868 x 247.590 um,
                                     8,161.5 um2 (goal 8,180)    99,498 um2 (goal 99,800)
Wire length, vias                    182,503 um, 292,527         601,798 um, 597,900
Router markers, DRC                  0, 0 (36 of 90 windows)     0, 0 (205 of 1,025
                                                                 windows)
Power at the peak workload           8.243 mW                    79.96 mW, 65.94 mW of it
                                                                 in the tiles
Static IR at the load                0.228% (limit 0.4%)         VDD 0.614%, VDD_DEC
                                                                 0.685%, VSS 0.963%
                                                                 (limit 2.0%)
Line and branch coverage             99.7%, 97.5%                99.9%, 98.3%
Mutants caught                       93.3% all, 75% control      86.7% all, 90% control
Bench time on the RTL                28.1 s                      26.0 s
===================================  ==========================  ==========================

The DRC deck ran on sampled windows, and 15,563 (tile) and 249,024 (top) markers in 11
and 14 rules that stock blocks also break were not judged. The kit has no antenna rules
and no LVS deck, so antenna is not applicable and lvs traced the metal to the cells' pins.

Against the first whole sign-off (runs/tile_signoff.rst, runs/top_signoff.rst) the tile
shrank from 9,300.9 to 8,161.5 um2 and the top from 110,671 to 99,498 um2, setup changed
from +176.0 to +179.8 ps (tile) and from +94.3 to +101.7 ps (top), and hold at FF from
+8.6 to +13.6 ps (tile) and from +10.6 to +11.1 ps (top). The top's VSS drop rose from
0.754% to 0.963%, with 16 VSS bumps in place of 18.

3 The project's own checks
==========================

The checks of ``make checks`` on the same layouts are listed below.

=======================================  ===============================================
Check (target)                           Result
=======================================  ===============================================
Flat timing, every mode at SS and FF     PASS, 6 sessions. func: WNS +101.8 ps at SS,
(``flat-timing``)                        hold +8.0 ps at FF. Insertion 401.9 to 491.1 ps
                                         at SS and 245.6 to 304.1 ps at FF (limit 595
                                         ps), skew 26.6 ps at SS and 19.0 ps at FF
                                         across the hierarchy (limit 100 ps)
IR per rail at 1.25 times the peak       PASS. VDD 0.506%, VDD_DEC 0.693% (tile 0.179%),
power, tile and top shares added         VSS 1.066% (tile 0.187%), limit 3% a rail
(``checks-ir``)
Scan flush (``tile-scan-flush``,         PASS. Tile 4 of 4 chains (1,304 to 1,305
``top-scan-flush``)                      flops), top 36 of 36 chains, 50,536 flops
Four-state top netlist, array off        PASS. No unknown on any top output or top flop
(``top-four-state``)                     in 77,186 cycles (6,470 with the rail off), 18
                                         windows and 71 corrections compared after
                                         power-up, reset and weight reload
Partitions (``checks-partitions``)       PASS. Tile use 52.12%, SLVT 0.10% tile and 0%
                                         top, channels 9.83 to 10.26 um between tiles,
                                         no signal above M6 in the tile or M7 in the top
Power intent (``checks-upf``)            PASS. Both domains, isolation of every tile
                                         output, power states on and array_off
Routed tile against its synthesis        PASS (``tile-equiv-final``)
=======================================  ===============================================

All 14 steps passed in 12 min 17 s, the bad-input cases of each check included, every
recipe failing as it should. Flat timing read the sign-off runs' netlists and
parasitics, and the IR check their power. The flat hold at FF (+8.0 ps) lies below the
top's own +11.1 ps on the syndrome input, whose budget flat timing counts from the mean
arrival of all registers, the tiles' included.

4 Changes after the sign-off's commit
=====================================

The first ``make checks`` in the clone, at eb11716, failed 6 of 14 steps. Three were
real faults of the checks or their inputs, fixed before the run of section 3:

* top-four-state read WINDOWS 0x00011002 for 2 after its last case. The bench forced each
  tile's scan_en port during its fill of the tile state with unknowns, and in the routed
  top that port's net also feeds about 15 top flops from the top's scan_en tree, which
  then shifted. The bench now forces the output of the tile's own scan_en buffer (commit
  d0d3987). With the fill left out, or with the RTL tile, the same netlists had passed.
* checks-partitions took 52% as a ceiling and failed the tile at 52.12%; it now holds a
  routed tile within one point of 52%, which also fails a tile far below it (commit
  dc0f5c8).
* The recipes that name cells or coordinates of the layout (tile chain cut, swap and
  inverter, clamp cut, wide channel) no longer changed what they meant to on the new
  layout, and the thin-strap recipe no longer broke the top's stronger grid. They were
  moved to the present names, chains and coordinates (commits dc0f5c8 and 5b3259e).

The other three failures were the cases of those checks.
