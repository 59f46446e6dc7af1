===========================
Release 1.1 of Dunlin-UFD
===========================

1 Runs
======

A clean clone of commit 1cd3e4c, with an empty build folder and an empty home folder,
was built, signed off, collected and released with three commands, one after the other,
on the build machine of 15 cores with no other run going on::

    make signoff SIGNOFF_WHOLE_JOBS=12
    make handoff
    make release SIGNOFF_WHOLE_JOBS=12

The layout flows ran at their default of 8 threads. The wall times are listed below.

======================================  ============  ========================================
Step                                    Wall time     Result
======================================  ============  ========================================
``make signoff``, in all                90 min 27 s   passed
  both hand-offs, tile and top flows    5 min 5 s     built from synthesis to GDS and views
  whole sign-off of the tile            19 min 29 s   SIGNOFF PASS, 28 checks passed
  whole sign-off of the top             39 min 4 s    SIGNOFF PASS, 30 checks passed
  ``make checks``                       26 min 49 s   14 of 14 steps passed
``make handoff``                        1 min 41 s    31 files and the manifest; the nine top
                                                      views checked against the routed top,
                                                      every one passing
``make release``, in all                60 min 49 s   passed
  release bars at the tile              22 min 1 s    SIGNOFF PASS, 28 checks passed
  release bars at the top               38 min 42 s   SIGNOFF PASS, 30 checks passed
======================================  ============  ========================================

The final DEF and GDS of the tile and the top have the same sha256 as those of the three
candidate runs (runs/release_1_1_candidate.rst): the tile's DEF begins 3a73a8917cbd and
its GDS efb45d7afdc0, the top's DEF dc2a65a55794 and its GDS 965e457890b3. Both whole runs
ended with the record check passing (20 of 20 items at the tile, 21 of 21 at the top):
every main figure lies within the record tolerance of runs/signoff.csv, which the
candidate's first run wrote with ``--record``, and is equal to it at the precision that
the record keeps. The pictures runs/release_1_1_top.png and runs/release_1_1_tile.png
were drawn from this build (``make top-image-final``, and ``make tile-image
TILE_PLACED=build/tile/11_finish`` on the final tile) and have the same sha256 as the
candidate's pictures.

The candidate's runs failed only the top's gate-level simulation. In the routed netlist's
runs at seeds 2 and 3, the tile assertion notice_expected fired 187 ns into every run. A
build of that netlist with a monitor bound into each tile (a scratch build, not kept in
the repository) printed the first edges of each tile clock: 187 ns is the first edge
after the bench's first POWER write sets TCLK_EN, and there u_tile_6's tile id register
still read 1, its starting state, not 6. The assertion's own message in u_tile_5 also
named tile 1, and it is evaluated only while the tile's reset register is high, so that
register too still held its starting state. The notice came from the link port's input
register, which had not yet been clocked either. Commit 1cd3e4c changes the testbench
alone: it keeps the design's assertions off from the start of every POWER write that
starts the tile clock until a POWER write has released TRST with the clock running, and
from time 0 until the first such release (specification, section 5.8). On a copy of the
candidate's build, ``signoff run signoff/dunlin_ufd.toml --only gatesim -j 8`` then
passed 24 of 24 items (7 min 27 s), and ``make assertion-cases`` still saw each of the ten
assertions fire first on its own recipe (45 s).

The last lines of the four sign-off runs, as printed::

    make signoff, tile:   PASS  gatesim      24 of 24 items passed, 957 s
                          PASS  record       20 of 20 items passed, 0 s
                          SIGNOFF PASS dunlin_tile: 28 passed; not applicable: frozen, macros,
                          antenna, rebuilt, levels, faults
    make signoff, top:    PASS  gatesim      24 of 24 items passed, 1248 s
                          PASS  record       21 of 21 items passed, 0 s
                          SIGNOFF PASS dunlin_ufd: 30 passed; not applicable: frozen, antenna,
                          rebuilt, faults
    make release, tile:   SIGNOFF PASS dunlin_tile: 28 passed; not applicable: frozen, macros,
                          antenna, rebuilt, levels, faults
    make release, top:    SIGNOFF PASS dunlin_ufd: 30 passed; not applicable: frozen, antenna,
                          rebuilt, faults

2 Figures
=========

The main figures of the two whole runs are listed below, with those of Release 1.0 in
brackets.

====================================  ======================  ==========================
Figure                                Tile (1.0)              Top (1.0)
====================================  ======================  ==========================
Verdict, func, shift and array_off    SIGNOFF PASS            SIGNOFF PASS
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

The project's own checks in ``make checks`` gave the figures below.

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
Flat timing across the hierarchy         PASS, 6 sessions. WNS +31.6 ps at SS, hold
                                         +9.8 ps at FF, insertion 408.1 to 506.2 ps at
                                         SS (limit 595 ps), skew 29.2 ps (limit 100 ps)
Per-rail IR at 1.25 times the peak,      PASS. VDD 0.504%, VDD_DEC 0.697%, VSS 1.057%
tile and top added                       (limit 3% a rail)
Scan flush                               PASS. 4 of 4 tile chains, 36 of 36 top chains,
                                         50,536 flops, 304 spare flops left out
Four-state top netlist, array off        PASS. 0 unknown top flops or outputs
Partitions                               PASS
Power intent                             PASS
Routed tile against its synthesis        PASS
=======================================  ===============================================

The power at the operating point and with the array off, the change-stage rehearsals and
the top's change trial ran on copies of the candidate's first build, whose layouts are
the ones above (runs/release_1_1_candidate.rst, sections 3 and 4). The testbench change
of commit 1cd3e4c changes no stimulus: the peak workload's power in this run equals the
candidate's to the last digit that the report gives.

3 Setup slack of the top
========================

The top's setup slack of +31.4 ps at SS is 70 ps below Release 1.0's. Its worst path
runs from the syndrome input syn_valid to u_ingress.in_checks_q[9], through five hold
buffers (170 ps). The input's budget of 500 ps counts from the mean clock arrival at
the top's registers (doc/integration.rst, section 4.1), which the constraints take at
u_window_ctrl.load_rounds_q[155] on clock tap 2, 487 ps after the clk port at SS. The
input registers of u_ingress sit on tap 0 and are clocked at 418 ps, 69 ps before that
mean, so the budget leaves them 69 ps less than a register at the mean. Why the taps'
balance and the hold buffers on the syndrome inputs moved with the tile's new views
was not traced further.

4 Open
======

The items below remain open, each stated where it is kept.

* The bench's twelve runs took 46.8 s together on the idle build machine, run one after
  the other from the sign-off's bench build (random_weights 10.0 s, edge_slots 7.6 s,
  protocol 6.6 s), above the 40 s that the bench is meant to stay within; the sign-off's
  bench check passed at both levels with its note that over 40 s makes the gate-level
  and mutant checks slow (43 s at the top and 45 s at the tile in the whole runs).
  The assertions take about a tenth of it (random_weights 10.2 s with them, 9.3 s with
  ``+verilator+noassert``).
* The sign-off's DRC ran on sampled windows (36 of 90 at the tile, 205 of 1,025 at the
  top), and 15,741 and 248,120 markers in rules that stock blocks also break were not
  judged. The kit has no antenna rules and no LVS deck; lvs traced the metal to the
  cells' pins (doc/integration.rst, section 8).
* The SPEF is one RC model for all three corners (doc/integration.rst, section 8).
* Mutants: the top's 26 of 30 is the least that meets its 85% bar. Its four remaining
  all-modules survivors change no port in RTL (runs/bench_mutants.rst, section 4).
* Hold at FF keeps +13.8 ps in the tile and +9.8 ps in the top, and the top's setup
  slack is +31.4 ps (section 3).
* The design's assertions are blind from the start of each tile power-up until TRST is
  released, and in a run that never powers the tiles up.
* The change stages re-drive nets only, and the top's change was judged by four
  sign-off checks only.
