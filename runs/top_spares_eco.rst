==================================================
Top spare cells and the metal-only change stage
==================================================

1 Runs
======

The top flow of commit d225ddd places 24 groups of spare cells over the spine before
global placement (integration notes, section 9.1), and commit 2856a2a adds the top's
metal-only change stage. The top was built from synthesis to its hand-off views on 4
threads against the tile of commit f96a679, which has no spares, and a second build of
f96a679 made the same way gave the figures before. The commands and their wall times are
listed below. Other jobs ran on the machine at the same time.

==========================================================================  ============  ==================================
Command                                                                     Wall time     Result
==========================================================================  ============  ==================================
``make top-handoff THREADS=4``                                              6 min 06 s    synthesis to views, a second run
                                                                                          rebuilt nothing
``make top-stage-check-cases``                                              34 s          13 of 13 recipes failed as they
                                                                                          should
``make top-scan-flush``                                                     38 s          36 of 36 chains, 48 spare flops
                                                                                          left out
``make scan-flush-cases``                                                   3 min 38 s    8 of 8 recipes failed as they
                                                                                          should
``make top-four-state``                                                     4 min 22 s    0 unknown of 8,856 flop outputs
``signoff run signoff/dunlin_ufd.toml --only design,timing,placement,``     27 min 35 s   SIGNOFF PARTIAL, 13 of 13 checks
``routing,structure,grid -j 4``                                                           passed
``make top-eco ECO_CHANGES=eco/top_spine_inverters.tcl``                    43 s          stage passed, GDS written
``scripts/check_gds_metal_only.py``, base against changed GDS               6 min 23 s    PASS
``signoff run signoff/dunlin_ufd_eco.toml -D layout=eco/final``             11 min 24 s   4 of 4 checks passed
``--only frozen,equiv,slack,routing -j 4``
``make scan-flush-run LEVEL=top`` on the changed netlist                    33 s          36 of 36 chains
``make top-eco-cases``                                                      35 s          both bad change lists refused
==========================================================================  ============  ==================================

2 Spare cells
=============

The routed top before and after the spares is listed below, from the finish stage's
summary of each build. The finish stage times the top without reading back its own SPEF,
so its setup figures lie below the sign-off's, which gave +83.8 ps at SS and +10.3 ps at
FF on the build with spares.

=======================  ===============  ===============
Figure                   Without spares   With spares
=======================  ===============  ===============
Setup slack, SS          +89.0 ps         +71.1 ps
Hold slack, FF           +10.0 ps         +9.8 ps
Placed top cells         42,122           42,576
Cell area                6,486.7 um2      6,528.9 um2
Spine utilization        35.6%            35.8%
Die                      99,498 um2       99,498 um2
=======================  ===============  ===============

The 432 spare cells, 384 gates and flops and 48 tie cells, are 1.0% of the 42,144 other
placed top cells and take 49.7 um2. Every placed top cell lies within 20.3 um of a
group's centre.

3 Change stage
==============

``eco/top_spine_inverters.tcl`` re-drives the QN net of u_window_ctrl.step_q[0] (5 loads,
17 um from group 15) through two spare inverters of group 15. No cell was added, removed,
changed or moved, the router left no violation, and the changed GDS differs from the base
in M2 to M5 and V1 to V4 only. Slack through the change is +208.2 ps for setup at SS and
+69.2 ps for hold at FF. The sign-off's frozen check found 4 nets rerouted and no other
change, and its slack check gave the base's figures.

4 Not checked
=============

The top with spares was not judged by the sign-off's bench, crossings, power, IR, DRC and
LVS checks here, nor by flat timing, and not on the tile with spares. The metal-only check
was not shown failing at the top (the tile's rehearsal shows it failing on a moved cell).
The ECO configuration has no goals of its own beyond the top's limits.
