=======================================================
Tile spare cells and the metal-only change rehearsal
=======================================================

1 Runs
======

The tile flow of commit 3f199af places 16 groups of spare cells before global placement
(doc/integration.rst, section 9.1). The tile was built from synthesis to its hand-off
views on 4 threads in a copy of a build of commit f96a679, every stage again because the
stamps hold the thread count. It was then judged by its whole sign-off, and the
metal-only change stage of commit dbf41fa was rehearsed on the routed result. The
commands and their wall times are listed below. The build machine ran other jobs at the
same time, so the sign-off took more than twice its time of Release 1.0.

================================================================  =============  ==================================
Command                                                           Wall time      Result
================================================================  =============  ==================================
``make tile-handoff THREADS=4``                                   1 min 56 s     synthesis to views
``make tile-check``, ``tile-scan-flush``, ``tile-equiv-final``    54 s           25 of 25 items, 4 of 4 chains,
                                                                                 proof passed
``make tile-check-cases``, ``tile-stage-check-cases``             52 s           every recipe failed as it should
``signoff run signoff/dunlin_tile.toml -j 3``                     65 min 21 s    SIGNOFF PASS, 28 checks passed
``make tile-eco ECO_CHANGES=tests/cases/eco_two_inverters.tcl``   1 min 57 s     stage and metal-only check passed
``make tile-eco-equiv``                                           31 s           proof passed
``make tile-eco-signoff THREADS=1``                               28 min 49 s    timing and frozen checks passed
``make tile-eco-cases``                                           5 min 27 s     both bad changes refused
``make tile-eco-rehearsal THREADS=4``                             22 min 33 s    the four steps above again, with
                                                                                 the same figures and verdicts
================================================================  =============  ==================================

The change stage and its checks first ran one at a time on one core beside the
sign-off, and then once more as the single target that chains them, whose sign-off
step had four cores. The scan flush
recipes of the tile were also applied to the new final netlist. Three named flops stood
on other chains than before, and the recipes now name the chains that fail
(commit 0519b2a).

2 Spare cells
=============

The tile before and after the spares is listed below. The figures before are those of
the run "Release 1.0 of Dunlin-UFD", and the timing and power figures are the sign-off's.

=================================  ======================  ======================
Figure                             Release 1.0             With spares
=================================  ======================  ======================
Placed cells                       26,758                  26,826, 272 of them
                                                           spares
Cell area (sign-off)               3,965.8 um2             3,985.2 um2
Utilization after routing          52.1%                   52.4%
Die (goal 8,180 um2)               8,161.5 um2             8,161.5 um2
Setup slack, func, SS              +179.8 ps               +180.0 ps
Hold slack, func, FF               +13.6 ps                +13.8 ps
Static IR, VDD                     0.228%                  0.246%
Power at the peak workload         8.243 mW                8.142 mW
Farthest cell from a spare group   --                      14.8 um (limit 30 um)
=================================  ======================  ======================

The 272 spare cells are 1.0% of the 26,554 other placed cells and take 30.3 um2, 0.4
points of the core. The rest of the change in placed cells, 204 fewer, comes from the
repair after routing on a placement that moved around the groups. The sign-off's
structure, equivalence and placement checks passed with no entry for the spares. Its
record check passed 15 of 15 items against runs/signoff.csv, and its DRC deck found 15,741
markers in 13 rules that stock blocks break too, against 15,563 in 11 rules at Release
1.0.

3 Rehearsal
===========

``tests/cases/eco_two_inverters.tcl`` re-drives the net ``_05882_`` through
``spare_1_1_inv_0`` and ``spare_1_1_inv_1``. The stage took 15 s. Its figures and those
of the checks after it are listed below.

=================================  ======================  ======================
Figure                             Base                    Changed
=================================  ======================  ======================
Setup slack, func, SS              +180.0 ps               +180.0 ps
Hold slack, func, FF               +13.8 ps                +13.8 ps
Setup and hold slack through       --                      +340.7 ps, +117.0 ps
the change (stage's timer)
Nets rerouted                      --                      4
Router markers                     0                       0
Cells added, removed, moved,       --                      0, 0, 0, 0
resized (frozen check)
Layers that differ                 --                      M2 to M5, V1 to V4
Metal-only check                   --                      PASS, 5 of 5 items
Proof against the RTL              passed                  passed
=================================  ======================  ======================

The frozen check kept ports, logic, clock tree, placement, cell layers, pins, pin order
and outline, each with no change. The four rerouted nets are ``_05882_``, the two new
nets behind the inverters and the group's low tie net, which lost two loads.

``make tile-eco-cases`` then refused both bad changes. The lines below show the moved
cell refused by the stage and by the metal-only check. For the single inverter the stage
and the metal-only check passed, and the proof found a difference (exit 1), which the
target requires. The case was then changed to take that verdict from the tool layer
rather than from its own line, and ``make tile-eco-cases THREADS=4`` ran again with the
same result in 5 min 22 s.

.. code-block:: text

   eco_moved_cell.tcl: the stage failed as it should: eco: base cells changed: 2 moved
     or changed, 0 added, 0 removed
   FAIL base_layers      5 layers outside metal and via differ: 10/0: 2 shapes ...
   FAIL cells            63163 and 63163 placements of 168 cells with base layers,
     2 gone, 2 new: FILLER_ASAP7_75t_R at r0 *1 307152,196560 gone; ...

4 Not checked
=============

The changed tile was judged by the sign-off's timing and frozen checks only. Its DRC,
routing, LVS, power and IR checks were not run, and the router's own check found no
marker. The top was not rebuilt on the tile with spares, so the top's figures, its
recipes that name tile cells and its flat timing were not checked against it. The
finish stage reports its timing without reading back the SPEF that it writes, so its
figures differ from the sign-off's (setup +155.4 ps against +180.0 ps). The change stage
reads its SPEF back before it reports, and gave +164.7 ps and +14.2 ps.
