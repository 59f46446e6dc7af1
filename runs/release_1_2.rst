===============================
Release 1.2 of Dunlin-UFD
===============================

1 Runs
======

Release 1.2 gates the clocks so that power follows the work (specification, section 8.5).
A clean clone of commit 16b591b, with an empty build folder and an empty home folder, was
built and signed off with ``make signoff SIGNOFF_WHOLE_JOBS=12 SIGNOFF_WHOLE_FLAGS=--record``
on the build machine of 15 cores, while other runs shared it (the change rehearsals of
section 5, the power with the array off and CI's layout lane, on a build of the same
commit in the project's own build folder). The layout flows ran at their default of 8
threads.

=====================================  ============  ==========================================
Step at 16b591b, clean checkout        Wall time     Result
=====================================  ============  ==========================================
Both hand-offs, tile and top flows     6 min 15 s    built from synthesis to GDS and views
Whole sign-off of the tile             20 min 42 s   SIGNOFF PASS, 27 checks passed
Tile at the operating point            10 min 59 s   placement, power and goals passed,
                                                     0.945 mW
Whole sign-off of the top              43 min 17 s   SIGNOFF FAIL, 28 checks passed, mutants
                                                     25 of 30
Top at the operating point             9 min 35 s    placement, bench, power and goals passed
``make checks``                        stopped       tile-equiv-final, both scan flushes and
                                                     flat timing passed; scan-flush-cases
                                                     and top-four-state failed
=====================================  ============  ==========================================

The four-state run of the top's netlist with the array off found every tile boundary's
idle counter unknown from clk cycle 44::

    FOUR-STATE X: flop u_boundary_0.idle_count[0]$_SDFFE_PP0P_/QN unknown at 48.928 ns
                  (clk cycle 44, tile rail off)
    FOUR-STATE FAIL: an unknown value reached a top flop or a top output (at 48.928 ns)

The idle-gating work term read the tile's busy flag ahead of its clamp, and a tile with its
rail off drives an unknown value there. Commit 1eb73cf takes it behind the clamp, where it
is 0 while the tile is isolated and equal to the tile's flag while it is on. The bench
passed again (16 of 16, 134 cycles a round) and the four-state run passed with no unknown
flop or output. The scan-flush recipes of the tile named flops by the chains of Release
1.1, so one of them no longer broke the chain it named; commit 8837185 names them by the
new chains. The run was stopped there, and make handoff and make release were not run.

The top was then laid out again and signed off at commit 8837185 in the project's own
build folder, which held the clean checkout's tile (the tile's RTL, synthesis script and
flow are the same at both commits, and its final DEF and GDS have the same sha256: DEF
ffbda25b9c84, GDS 4f013e24ae82). The tile's whole and operating runs were copied from the
clean checkout's build, so that the top's levels check reads them.

=====================================  ============  ==========================================
Step at 8837185, project build         Wall time     Result
=====================================  ============  ==========================================
``make top-handoff``                   4 min 35 s    synthesis to GDS and views
``make top-four-state``                5 min 46 s    PASS, 0 unknown flops and outputs
Whole sign-off of the top, --record    58 min 12 s   SIGNOFF FAIL: 27 passed, mutants open,
                                                     levels failed (section 2)
Top at the operating point             14 min 21 s   placement, bench, power and goals passed,
                                                     12.97 mW
Checks                                 section 4     all but checks-ir-cases passed
=====================================  ============  ==========================================

The pictures runs/release_1_2_top.png and runs/release_1_2_tile.png were drawn from the
project's build at 8837185 (``make top-image-final``, and ``make tile-image
TILE_PLACED=build/tile/11_finish``).

2 Figures
=========

The main figures are listed below, with those of Release 1.1 in brackets. The tile's come
from the clean checkout's whole run at 16b591b and the top's from its whole run at
8837185.

=========================================  ============================  ============================
Figure                                     Tile                          Top
=========================================  ============================  ============================
Setup at SS, func                          +185.5 ps (+180.0)            +65.2 ps (+31.4)
Hold at FF                                 +13.9 ps (+13.8)              +7.9 ps (+9.8)
Clock latency, skew                        206.8 ps, 11.0 ps             486.0 ps, 45.3 ps
Port skew                                  6.3 ps                        19.2 ps (9.1)
Die, the outline of Release 1.1            89.964 x 90.720 um,           401.868 x 247.590 um,
                                           8,161.5 um2                   99,498 um2
Synthesized cells                          23,086 (24,473)               32,902 (33,704)
Placed cells, spares                       26,724 (26,826), 272          48,659 (42,855), 432
Utilization after routing                  51.96% (52.4%)
Clock gates                                53                            213 and 8 tile gates
Power at the peak workload                 5.677 mW (8.299)              51.15 mW (80.44)
Power at the operating point               0.945 mW (8.25), goal 4.1     12.97 mW (79.94), goal 40.0
Static IR at the load                      0.175% (0.248%)               0.381% VDD, 0.472% VDD_DEC,
                                                                         0.616% VSS
Coverage, lines and branches               99.7% and 97.7%               99.9% and 98.5%
Mutants, all and control                   96.7% and 80%                 83.3% and 90% (86.7%, 95%)
Round interval at 0.5%                     134 cycles                    134 cycles
Bench's twelve runs (the bench check)      21.7 s (45.8)                 27.7 s
=========================================  ============================  ============================

Flat timing across the hierarchy (``make flat-timing`` at 8837185, the tile from its
sign-off run and the top from the flow's extraction) passed all six sessions: setup
+52.2 ps at SS, hold +8.4 ps at FF, insertion from the clk port 424.3 to 541.6 ps against
595 ps, and skew across the hierarchy 47.8 ps against 100 ps (Release 1.1: +31.6 ps,
+9.8 ps, 506.2 ps, 29.2 ps).

The top's worst setup path at SS runs from u_window_ctrl.cycles_q[18] to max_cycles_q,
whose start is behind an inferred clock gate and so clocked later than before. The
global-route stage reads the port budgets only once the routes are estimated, which on
the Release 1.1 databases alone took the worst path from +31.4 to +92.5 ps (run record
Clock gating of Release 1.2: trials, section 3). The top gained 5,804 placed cells, most of
them hold buffers that the global-route stage added against a spread of the top's clock
on the global routes that the detailed routes do not keep (same record, section 4). The
bench checks ran while the machine carried other runs.

The top's whole run at 8837185 failed its levels check, because the tile's whole run had
been made at 16b591b, and the check found rtl/ufd_tile_boundary.sv changed since among
the design files. The tile was signed off again at 8837185 (SIGNOFF PASS, 27 checks, 23 min 53 s, same figures) and the top's levels
check run again (``--only levels``, passed).

3 Power
=======

3.1 By rail
-----------

The power of the block is listed below by rail, from the whole runs (peak workload), the
operating runs, and a power-only run with the array off at 16b591b (``signoff run
signoff/dunlin_ufd_array_off.toml --only power``), with Release 1.1's figures in brackets.
VDD carries the top's own cells and VDD_DEC the eight tiles, each counted with its own
level's run.

=========  =======================  =======================  ===============  =======================
Rail       Peak workload            Operating point          Array off        1.25 times the peak
=========  =======================  =======================  ===============  =======================
VDD        5.73 mW (14.05)          5.41 mW (13.95)          5.37 mW (13.99)  7.17 mW
VDD_DEC    45.41 mW, 5.68 a tile    7.56 mW, 0.945 a tile    0                56.77 mW
           (66.39)                  (66.00)
VSS        51.15 mW (80.44)         12.97 mW (79.94)         5.37 mW (13.99)  63.93 mW
=========  =======================  =======================  ===============  =======================

The array-off run counts 0.005 mW for each tile as an upper bound, which the VDD figure
leaves out. It was made on the top of 16b591b, whose tile boundaries differ from the
release's only in the clamped busy flag.

3.2 By unit
-----------

The power by unit is listed below in mW, from ``python3 scripts/power_breakdown.py`` on
each run's folder (the top's operating column at 16b591b), with the figures of Release 1.1
from the run record Power by unit and register bank, Release 1.1, in brackets.

========================  ===============  ===============  ==========
Unit                      Operating        Peak             Array off
========================  ===============  ===============  ==========
Tile vertex array         0.152 (2.707)    0.900 (2.712)
Tile parent table         0.143 (0.913)    0.865 (0.929)
Tile merge arbiter        0.234 (1.509)    1.405 (1.512)
Tile boundary list        0.145 (0.922)    0.874 (0.932)
Tile peeler               0.188 (1.366)    1.128 (1.370)
Tile link port            0.046 (0.588)    0.276 (0.596)
Tile neighbour registers  0.038 (0.244)    0.228 (0.245)
Crossbar                  1.179 (7.347)    1.347 (7.422)    1.175 (7.371)
Collector output buffer   0.164 (1.390)    0.196 (1.384)    0.164 (1.409)
Collector, rest           0.793 (1.063)    0.834 (1.069)    0.794 (1.066)
Round buffer              0.176 (1.061)    0.165 (1.058)    0.175 (1.067)
Ingress, rest             0.098 (0.373)    0.116 (0.372)    0.098 (0.380)
Window control            0.904 (1.010)    0.945 (1.024)    0.892 (1.014)
APB                       0.185 (0.165)    0.192 (0.165)    0.186 (0.165)
Tile boundaries           1.895 (1.534)    1.933 (1.554)    1.883 (1.513)
========================  ===============  ===============  ==========

A tile now draws 0.945 mW at the operating point, of which 0.331 mW is its clock tree and
0.605 mW its flops, because its clock runs only while it has work. At the peak workload,
where every tile decodes back to back, the bank gates alone take it from 8.30 to 5.68 mW.
The top's own power follows its banks: the crossbar fell from 7.35 to 1.18 mW, and what
remains on VDD is mostly the registers that stay on the free clock (tile boundaries,
window control with load_rounds_q, the collector's control and APB), which draw about the
same in every run. The tile boundaries rose by about 0.36 mW with the idle-gating
counters and comparators.

4 Checks
========

The project's checks at 8837185, in the project's build folder, are listed below.

=================================  ======================================================
Check                              Result
=================================  ======================================================
tile-equiv-final                   passed
tile-scan-flush, top-scan-flush    passed, 4 of 4 and 36 of 36 chains
scan-flush-cases                   passed, 8 of 8 recipes
top-four-state                     passed, 0 unknown flops and outputs
four-state-cases                   5 of 6 recipes as run; four_state_clamp_cut named a
                                   cell of Release 1.1 and changed nothing; renamed at
                                   9eac663, it then failed as it should
flat-timing, flat-timing-cases     passed
checks-partitions, its cases       passed, tile routed use 51.96%
checks-upf, handoff-cases          passed
checks-ir                          passed, 0.213% VDD, 0.479% VDD_DEC, 0.594% VSS at
                                   1.25 times the peak
checks-ir-cases                    failed: check_ir_thin_straps passed its bad input,
                                   since thinner straps still meet the limit at the
                                   gated design's lower power; the recipe was not
                                   changed
top-stage-check-cases, top-early,  passed (CI's layout lane)
assertion-cases                    passed, 14 recipes
=================================  ======================================================

5 Change stages
===============

The change stages ran on the gated layouts of the build in the other folder, whose final
DEF and GDS equal the release run's. The tile's rehearsal now re-drives net _20275_
through two spare inverters of group 1_1, since the new synthesis renamed the net of
Release 1.1.

===========================================================================  ============  ===================================
Command                                                                      Wall time     Result
===========================================================================  ============  ===================================
``make tile-eco-rehearsal``                                                  15 min 6 s    stage, metal-only check, proof,
                                                                                           timing (setup +185.5 ps, hold
                                                                                           +13.9 ps) and frozen checks passed;
                                                                                           both bad changes refused
``make top-eco ECO_CHANGES=eco/top_spine_inverters.tcl``                     under 1 min   no cell added, removed, changed
                                                                                           or moved
``scripts/check_gds_metal_only.py``, base against changed GDS                7 min 30 s    PASS
``signoff run signoff/dunlin_ufd_eco.toml -D layout=eco/final``              15 min 47 s   frozen, equiv, slack and routing
``--only frozen,equiv,slack,routing -j 4``                                                 passed (setup +35.8 ps, hold
                                                                                           +8.1 ps)
``make top-eco-cases``                                                       under 1 min   both bad change lists refused
===========================================================================  ============  ===================================

6 Open and not run
==================

* The top's mutant figure is 25 of 30 against 26 (section 1), so the top is not signed
  off (signoff/pending, dunlin_ufd:mutants).
* No RTL assertion is evaluated in the sign-off's Verilator bench (design review, row
  RL-10; signoff/pending, bench-assertions-verilator). The project's simulator evaluates
  them in the twelve bench runs of ``make bench-occupancy`` and in every recipe.
* Tile 0's run stands for all eight tiles at the operating point. With idle gating a
  tile's power follows its busy cycles, in which tile 0 led the others at Release 1.1
  (run record Power by unit and register bank, Release 1.1, section 5); the other tiles
  were not run on the gated layouts.
* The spread of the top's clock on the global routes, which costs 3,856 hold buffers, was
  not traced.
* The top's spares are 0.86% of its other cells, since the hold buffers grew the top.
* ``make checks-ir-cases`` fails: its recipe check_ir_thin_straps no longer breaks the
  limit at the gated design's power, so the IR check is not seen to fail on a bad input
  at Release 1.2. A stronger recipe was not written.
* DRC ran on sampled windows, the kit has no antenna rules and no LVS deck, and one RC
  model serves all corners, as at Release 1.1.
