===========================
Release 1.0 of Dunlin-UFD
===========================

1 Runs
======

A clean clone of commit 5827702, with an empty build folder, was built, signed off,
collected and released with three commands, one after the other, on the build machine
of 15 cores with no other run going on::

    make signoff SIGNOFF_WHOLE_JOBS=8
    make handoff
    make release SIGNOFF_WHOLE_JOBS=8

The layout flows ran at their default of 8 threads. The wall times are listed below.

======================================  ============  ========================================
Step                                    Wall time     Result
======================================  ============  ========================================
``make signoff``, in all                78 min 41 s   passed
  both hand-offs, tile and top flows    2 min 28 s    built from synthesis to GDS and views
  whole sign-off of the tile            18 min 28 s   SIGNOFF PASS, 28 checks passed
  whole sign-off of the top             39 min 17 s   SIGNOFF PASS, 30 checks passed
  ``make checks``                       18 min 28 s   14 of 14 steps passed
``make handoff``                        26 s          25 files and the manifest
``make release``, in all                69 min 25 s   passed
  release bars at the tile              22 min 37 s   SIGNOFF PASS, 28 checks passed
  release bars at the top               46 min 43 s   SIGNOFF PASS, 30 checks passed
======================================  ============  ========================================

The whole runs ended with the record check passing (16 of 16 items at the top): every
main figure lies within the record tolerance of runs/signoff.csv, which holds the run
"Second whole sign-off of both levels" (runs/signoff_52.rst). The figures are in fact
equal to it in every figure that the record holds, at the precision it keeps. The files
of that run were not kept, but the pictures of the final tile and top drawn from a build
of 5827702 (``make top-image-final``, and flow/tile/image.tcl on the final tile) have the
same sha256 as that run's pictures, runs/signoff_52_top.png and runs/signoff_52_tile.png,
which therefore show the released layouts.

2 Figures
=========

The main figures of the two whole runs are listed below, with the limit or goal of each.

====================================  ======================  ==========================
Figure                                Tile                    Top
====================================  ======================  ==========================
Verdict, func, shift and array_off    SIGNOFF PASS            SIGNOFF PASS
at SS, TT and FF
Setup slack, func, SS (1.111 ns)      +179.8 ps               +101.7 ps
Hold slack, func, FF                  +13.6 ps                +11.1 ps
Die (goal)                            8,161.5 um2 (8,180)     99,498 um2 (99,800)
Synthesized cells                     24,473                  33,724
Placed cells                          26,758                  42,122 outside the tiles
Utilization after routing             52.1%                   --
Static IR at the load                 0.228% (limit 0.4%)     0.614% VDD, 0.685%
                                                              VDD_DEC, 0.963% VSS
                                                              (limit 2.0%)
Power at the peak workload            8.243 mW                79.96 mW
Line and branch coverage              99.7%, 97.5%            99.9%, 98.3%
Mutants caught, all and control       93.3%, 75%              86.7%, 90%
Round interval at 0.5%                134 cycles              134 cycles
DRC, router markers                   0, 0 (36 of 90          0, 0 (205 of 1,025
                                      windows)                windows)
====================================  ======================  ==========================

The project's own checks in ``make checks`` gave the figures below.

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
Flat timing across the hierarchy         PASS, 6 sessions. WNS +101.8 ps at SS, hold
                                         +8.0 ps at FF, insertion 401.9 to 491.1 ps at
                                         SS (limit 595 ps), skew 26.6 ps (limit 100 ps)
Per-rail IR at 1.25 times the peak,      PASS. VDD 0.506%, VDD_DEC 0.693%, VSS 1.066%
tile and top added                       (limit 3% a rail)
Scan flush                               PASS. 4 of 4 tile chains, 36 of 36 top chains
Four-state top netlist, array off        PASS. 0 unknown top flops or outputs, 18
                                         windows and 71 corrections equal to the
                                         reference model's
Partitions                               PASS. Tile use 52.12%, SLVT 0.10% tile and 0%
                                         top, no signal above M6 (tile) or M7 (top)
Power intent                             PASS
Routed tile against its synthesis        PASS
=======================================  ===============================================

3 Hand-off
==========

``make handoff`` wrote 25 files and build/handoff/manifest.csv, which names commit
5827702 with no uncommitted change and both sign-offs PASS; 13 of the files carry the
sha256 of a file that a sign-off read. doc/integration.rst, section 7, describes the set
and the manifest.

4 Release bars
==============

Both release runs ended SIGNOFF PASS with the release bars on, and their reports hold
no check that was left out: the tile with 28 checks passed and frozen, macros, antenna,
rebuilt, levels and faults not applicable, the top with 30 checks passed and frozen,
antenna, rebuilt and faults not applicable. The record check passed at both levels.
Neither run listed an open item.

The notes that the runs printed say what their checks left out or estimated. Each is
stated below with the place where the project covers it or says it is not covered.

=============================================  ==========================================
Note of the release runs                       Where it stands
=============================================  ==========================================
DRC on 36 of 90 (tile) and 205 of 1,025 (top)  Not covered further; doc/integration.rst,
windows; 15,563 and 249,024 markers in rules   section 8
that stock blocks also break not judged
No LVS deck in the kit: metal and vias traced  Not covered further; doc/integration.rst,
to the cells' pins, no device extracted        section 8
One set of RC rules for the slow and the fast  Not covered further; doc/integration.rst,
corner                                         section 8
Equivalence and gate-level runs with scan_en   Scan shift is covered by the scan flush of
at 0 only, scan outputs not compared           every chain (``make checks``)
Mode shift not searched for crossings          Not covered further
Activity from a run without cell delays, so    Not covered further
glitch power left out
The tiles timed at the top through their       Flat timing across the hierarchy
Liberty views, and traced to their pins        (``make flat-timing``)
Resets timed by set_max_delay alone, with no   As the specification's reset timing states
port budget                                    (doc/integration.rst, section 5)
Neither Liberty nor the SDC limits fanout      Not covered further
Non-default-rule nets held to the LEF's        Not covered further
spacing, not to that rule's
=============================================  ==========================================


5 The same layouts at the commit before
=======================================

On the same machine, a clean clone of commit 97ed9cd had been built and its tile signed
off (``make signoff`` with four jobs a whole run): the tile's whole run ended SIGNOFF
PASS in 32 min 3 s with the same figures, and the run was then stopped, since the
commits after it (a03bc50, 5827702) changed the layout flows' own checks. A clean clone
of 5827702 built with ``make top-handoff`` gave all 18 of the tile's and top's hand-off
files (GDS, DEF, LEF, Liberty at three corners, netlists, SPEF, SDC, UPF) equal in
sha256 to those of 97ed9cd. The changes touch only what a check does once a layout is
faulty.

6 Open
======

The items below remain open, each stated where it is kept.

* signoff/pending: no bench run fills a tile's 4-entry request buffer (bench maximum
  2 entries; tb/README.rst, section 6).
* The sign-off's DRC ran on sampled windows (36 of 90 at the tile, 205 of 1,025 at the
  top), and 15,563 and 249,024 markers in rules that stock blocks also break were not
  judged. The kit has no antenna rules and no LVS deck; lvs traced the metal to the
  cells' pins (doc/integration.rst, section 8).
* The top's Liberty views cover func mode only, and the SPEF is one RC model for all
  three corners (doc/integration.rst, section 8).
* Mutants: at the tile 2 of 30 over all modules and 5 of 20 in the control logic
  survive, at the top 4 of 30 and 2 of 20 (runs/bench_mutants.rst); the top's 26 of 30
  is the least that meets its 85% bar.
* The top flow's constraint check passes with the resets' set_max_delay removed, and it
  allows every scan-enable pin whatever drives it (flow/top/setup.tcl); the sign-off's
  timing checks judge the constraints themselves.
