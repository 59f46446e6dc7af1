==================================
Release 1.1 candidate runs
==================================

1 Runs
======

The gate-level item that kept these runs from a release was traced and closed by commit
1cd3e4c, and a clean checkout of that commit built the same layouts and passed every
sign-off and release bar (run "Release 1.1 of Dunlin-UFD", runs/release_1_1.rst). The
candidate's pictures are the release's, runs/release_1_1_top.png and
runs/release_1_1_tile.png.

Three clean checkouts were built and judged by ``make signoff`` on the build machine of
15 cores, each with an empty build folder. All three built the same layouts: the final
DEF and GDS of the tile and of the top have the same sha256 in each. None of them gave
SIGNOFF PASS at both levels, so Release 1.1 is not declared, and ``make handoff`` and
``make release`` were not run on these layouts.

=========  ==============================================  =============================================
Commit     Command and wall time                           Result
=========  ==============================================  =============================================
b850635    ``make signoff SIGNOFF_WHOLE_JOBS=8             Tile SIGNOFF PASS, 27 checks (29 min). Top
           SIGNOFF_WHOLE_FLAGS=--record``, 1 h 43 min      SIGNOFF FAIL, 28 checks passed, gatesim 0 of
                                                           24 items (62 min). ``make checks`` 14 of 14
af43634    the same                                        Tile SIGNOFF FAIL on design (rtl/
                                                           tool_switches), mutants and rtl; stopped
843bbf6    ``make signoff SIGNOFF_WHOLE_JOBS=12``          Tile SIGNOFF PASS, 28 checks with the record
                                                           check (24 min 7 s); stopped in the top's run
=========  ==============================================  =============================================

In the first run every run of the top's synthesized netlist failed at the first clk edge
on the tile assertion notice_expected, because the netlist's reset synchronizer and
crossbar registers start in arbitrary states and hand the tiles a released reset and a
notice before the bench's reset reaches them. Commit c84e18f armed the assertions at the
first reset through a switch that only simulation reads. The second run failed at the
tile on it: the sign-off's design check refuses such a switch (rtl/tool_switches), and
its RTL reader could not elaborate the files without the flag. Commit 0bc31fa reverted
the switch, and commit ea01a08 has the testbench start the assertions once the first
reset has reached the tiles.

``signoff run signoff/dunlin_ufd.toml --only gatesim -j 3`` on a copy of the first run's
build, with the RTL and testbench of commit ea01a08, then passed the 12 items of the
synthesized netlist and failed the 12 of the routed netlist at seeds 2 and 3 (14 min 32 s).
In each, notice_expected of u_tile_5 fired 187 ns into the run, with a notice of root
181 after command 2, the message naming tile 1. Release 1.0's netlists, without
assertions, had passed every item. The cause was not traced, and the item is listed in
signoff/pending. The third run, begun before that result, was stopped in the top's whole run once the
tile's had passed, with every figure within the record.

The whole runs of the first run wrote their figures to runs/signoff.csv with
``--record`` (commit 843bbf6). The power-only runs at the operating point and with the
array off, the change-stage runs and the pictures ran on copies of the first run's
build.

2 Figures
=========

The main figures of the first run's whole runs are listed below, with the limit or goal of each,
and those of Release 1.0 for comparison.

====================================  ======================  ==========================
Figure                                Tile (1.0)              Top (1.0)
====================================  ======================  ==========================
Verdict, func, shift and array_off    SIGNOFF PASS            SIGNOFF FAIL, gatesim
at SS, TT and FF
Setup slack, func, SS (1.111 ns)      +180.0 ps (+179.8)      +31.4 ps (+101.7)
Hold slack, func, FF                  +13.8 ps (+13.6)        +9.8 ps (+11.1)
Die (goal)                            8,161.5 um2 (8,180)     99,498 um2 (99,800)
Synthesized cells                     24,473 (24,473)         33,704 (33,724)
Placed cells                          26,826 (26,758), 272    42,855 (42,122) outside
                                      spares                  the tiles, 432 spares
Utilization after routing             52.4% (52.1%)           --
Static IR at the load                 0.248% (0.228%),        0.674% VDD, 0.690%
                                      limit 0.4%              VDD_DEC, 0.951% VSS
                                                              (limit 2.0%)
Power at the peak workload's          8.299 mW (8.243 over    80.44 mW (79.96 over the
interval                              the whole run)          whole run)
Line and branch coverage              99.7%, 97.7%            99.9%, 98.5%
Mutants caught, all and control       96.7%, 80% (93.3%,      86.7%, 95% (86.7%, 90%)
                                      75%)
Round interval at 0.5%                134 cycles              134 cycles
DRC, router markers                   0, 0 (36 of 90          0, 0 (205 of 1,025
                                      windows)                windows)
====================================  ======================  ==========================

The top lost 70 ps of setup slack. Its worst paths now run from the syndrome input
syn_valid, whose budget is counted from a register's clock pin on another clock tap, to
the input registers of u_ingress, through five hold buffers that the syndrome port's
hold budget calls for. A build of the top with spares on the tile of Release 1.0 had
+83.8 ps, so the loss came with the tile's new views. How they moved the top's tap
balance and hold repair was not traced. The power at the peak workload
is counted over the peak interval alone, on layouts with spares, and rose by 0.6% to 0.7%
only, because the clock tree and the flip-flops take 8.24 mW of the tile's 8.30 mW in
every cycle.

The project's own checks in ``make checks`` of the first run gave the figures below.

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
Flat timing across the hierarchy         PASS, 6 sessions. WNS +31.6 ps at SS, hold
                                         +9.8 ps at FF, insertion 408.1 to 506.2 ps at
                                         SS (limit 595 ps), skew 29.2 ps (limit 100 ps)
Per-rail IR at 1.25 times the peak,      PASS. VDD 0.504%, VDD_DEC 0.697%, VSS 1.057%
tile and top added                       (limit 3% a rail)
Scan flush                               PASS. 4 of 4 tile chains, 36 of 36 top chains,
                                         304 spare flops left out
Four-state top netlist, array off        PASS. 0 unknown top flops or outputs, 18
                                         windows and 71 corrections equal to the
                                         reference model's
Partitions                               PASS
Power intent                             PASS
Routed tile against its synthesis        PASS
=======================================  ===============================================

3 Power at the other workloads
==============================

Power-only runs (``signoff run CONFIG --only power -j 4``) on a copy of the first run's
build gave the figures below by rail. The top's
operating-point configuration counts each tile with the tile's own operating-point
figure, written into it after the tile's run.

=============================================================  ==================================
Run                                                            Result
=============================================================  ==================================
signoff/dunlin_tile_operating.toml                             8.2495 mW, 15 min 24 s
signoff/dunlin_ufd_operating.toml                              79.94 mW: VDD 13.95 mW, VDD_DEC
                                                               66.00 mW, 11 min 3 s
signoff/dunlin_ufd_array_off.toml                              14.03 mW with 0.04 mW of tile
                                                               leakage, VDD 13.99 mW, 11 min 28 s
=============================================================  ==================================

4 Spares and the change stages
==============================

``make tile-eco-rehearsal`` and the top's change stage ran on copies of the first run's
build. Their figures are in the integration notes, section 9.5. The tile's rehearsal
passed in 15 min 31 s: the change through two spare inverters was proved equal to the
RTL, its sign-off timing and frozen checks passed (+180.0 ps, +13.8 ps, 0 cells added,
removed, moved or resized), the metal-only check passed 5 of 5 items, and both bad change
lists were refused, the moved cell by the stage and by the metal-only check. At the top,
``make top-eco`` with ``eco/top_spine_inverters.tcl`` passed, the metal-only check passed,
and the ECO configuration's frozen, equiv, slack and routing checks passed.

5 Open
======

The items below remain open, each stated where it is kept.

* signoff/pending: the top's routed netlist fails its gate-level items at seeds 2 and 3
  on the assertion notice_expected (section 1), so the top is not signed off. Release
  1.1, ``make handoff`` and ``make release`` wait on it.

* The sign-off's DRC ran on sampled windows (36 of 90 at the tile, 205 of 1,025 at the
  top), and 15,741 and 248,120 markers in rules that stock blocks also break were not
  judged. The kit has no antenna rules and no LVS deck; lvs traced the metal to the
  cells' pins (doc/integration.rst, section 8).
* The SPEF is one RC model for all three corners (doc/integration.rst, section 8).
* Mutants: the top's 26 of 30 is the least that meets its 85% bar. Its four remaining
  all-modules survivors change no port in RTL (runs/bench_mutants.rst, section 4).
* Hold at FF keeps +13.8 ps in the tile and +9.8 ps in the top, and the top's setup
  slack is +31.4 ps, 70 ps below Release 1.0's, for a cause not traced to its end.
* The change stages re-drive nets only, and the top's change was judged by four
  sign-off checks only.
