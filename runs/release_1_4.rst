===============================
Release 1.4 of Dunlin-UFD
===============================

1 Runs
======

Release 1.4 repairs four faults of the decoder (design review, rows RL-13 to RL-16) and
lays both levels out again. The matching graph becomes the Z-check graph of the rotated
distance-13 code, an APB read that meets the fall of ``rst_n`` no longer ends OKAY with a
cleared response, a CTRL write that sets DECODE_EN as a trailer is taken no longer loses
the next window's carry, and the top's gate assertions and the tile's lost_root are
written so that the sign-off's simulator evaluates them as the RTL means. The testbench
takes the new tests and the arming fix of run record Release 1.3, section 4, and the
cases are generated again from the corrected model. The top's hold repair margin is split
by path (section 6), which brings the top under its cell target.

A first clean clone, of 5c4a9c9, stopped at the tile: its whole run failed the
structure check alone, on an unread-input entry for the seam bits ``nbr_w_in`` and
``nbr_e_in`` [1] and [15], which the corrected graph reads (row tile_first_clean_1_4 of
runs/runs.csv). The entry was removed, and the run stopped once the new slot cases of
section 7 were ready. A second clean clone, of b66c2b4, with an empty build folder and an
empty home folder, was built and signed off with ``make signoff SIGNOFF_WHOLE_JOBS=12
SIGNOFF_WHOLE_FLAGS=--record`` on the build machine of 15 cores. While the tile's whole
run went on, the clone was moved to 146c825, which takes the mutant row out of
signoff/pending (section 7) and changes no input of any stage, so that the top's run read
the empty list. Its make checks missed one bad-input recipe that named a gate of the
Release 1.3 netlist, so the clone was moved again, to 207a6ff, which points that recipe
at the new netlist and changes documents only, and ``make checks`` and ``make handoff``
ran there. The layout flows ran at their default of 8 threads. A local run of the CI
script on a clean clone of bcbda79, with an empty home folder, passed 19 of 19 steps in
18 min 21 s.

=====================================  ============  ==========================================
Step, clean checkout                   Wall time     Result
=====================================  ============  ==========================================
``make signoff``, in all               1 h 40 min    4 of 5 steps passed, make checks 13 of 14
Both hand-offs, tile and top flows     4 min 13 s    synthesis to GDS and views at both levels
Whole sign-off of the tile             20 min 13 s   SIGNOFF PASS, 27 checks passed
Tile at the operating point            11 min 18 s   placement, power and goals passed,
                                                     0.903 mW
Whole sign-off of the top              32 min 43 s   SIGNOFF PASS, 29 checks passed
Top at the operating point             8 min 28 s    placement, bench, power and goals passed,
                                                     12.75 mW
``make checks``, in make signoff       22 min 36 s   13 of 14: four-state-cases missed
                                                     four_state_clamp_cut, whose gate name
                                                     was that of the Release 1.3 netlist
``make checks``, at 207a6ff            20 min 54 s   14 of 14 passed
``make handoff``, at 207a6ff           56 s          31 files with their manifest, sign-off
                                                     PASS at both levels; the views check
                                                     passed in every mode and corner
=====================================  ============  ==========================================

The verdict lines of the whole runs were::

    SIGNOFF PASS dunlin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
        levels, faults, record
    SIGNOFF PASS dunlin_ufd: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
        record

The final DEF and GDS of both levels have the same sha256 as those of the project's build,
whose layouts come from the same RTL and flows (tile DEF 73c72bfa7f68, GDS 11449d2a4d25;
top DEF 06601db2b174, GDS cf02b79c85d9), so the pictures
runs/release_1_4_top.png (``make top-image-final``) and runs/release_1_4_tile.png (``make
tile-image TILE_PLACED=build/tile/11_finish``), drawn there, show the signed-off layouts.

1.1 Figures
-----------

The main figures are listed below, with those of Release 1.3 in brackets, from the clean
checkout's runs.

=========================================  ============================  ============================
Figure                                     Tile                          Top
=========================================  ============================  ============================
Setup at SS, func                          +209.5 ps (+205.6)            +57.5 ps (+71.5)
Hold at FF                                 +6.2 ps (+5.7)                +6.7 ps (+10.8)
Hold at FF in flat timing                  +6.2 ps (+5.7)                +6.8 ps (+10.7)
Port skew at SS                            6.4 ps (6.4)                  17.6 ps (23.5)
Synthesized cells                          23,500 (23,086)               32,471 (32,834)
Placed cells, spares                       25,935 (25,804), 272          43,625 (45,676), 456
Cell area                                  3,911.5 um2 (3,886.7)         6,638.1 um2 (6,784.2)
Power at the peak workload                 5.255 mW (5.676)              47.88 mW (51.16)
Power at the operating point, goal         0.903 mW (0.945), 4.1 mW      12.75 mW (13.01), 40.0 mW
Coverage, lines and branches               99.7%, 97.9% (99.7%, 97.7%)   99.9%, 98.6% (99.9%, 98.5%)
Mutants, all and control                   96.7%, 75% (96.7%, 80%)       86.7%, 90% (83.3%, 95%)
=========================================  ============================  ============================

Flat timing (``make flat-timing`` in make checks, both levels from their sign-off
parasitics) passed all six sessions: setup +57.1 ps at SS (array_off; +64.2 ps in func)
and hold +6.2 ps at FF (Release 1.3: +71.4 and +5.7 ps), insertion from the clk port
421.5 to 536.9 ps against 595 ps, and skew across the hierarchy 43.2 ps against 100 ps
(429.9 to 556.9 ps and 55.6 ps). The static drop at 1.25 times the peak, tile and top
added, is 0.220% on VDD, 0.443% on VDD_DEC and 0.576% on VSS against 3% (0.213%, 0.478%,
0.600%), with 0.114% and 0.120% inside the tile against 0.5%. The tile routed at 51.42%
utilization (51.09%), and its drop at the load is 0.168% (0.184%). The sign-off's drop at
the load on the top grid is 0.393% on VDD, 0.437% on VDD_DEC and 0.607% on VSS against 2%.

2 Matching graph
================

Every column of the graph took the diagonal E1 from (b, k) to (b+1, k+1). That is the
Z-check graph of the rotated code only in even columns. With column 0 as the
specification fixes it, the plaquettes of each odd column are offset by one row, so
their diagonal joins (b, k) to (b+1, k-1), and checks (b, 0) and (b, 6) of columns 1 to 11
held three data qubits each. The reference model, the tile's vertex array and peeler, and
every generated case carried the wrong graph, so the bench agreed with the RTL. The
lone X error on data qubit 29 (data column 2, row 3) from round 1 on sets checks 9 and 15,
which are exactly its two Z checks.

==============================  ===================================  =======================
lone_data_error at weight 2     Words                                Trailer
==============================  ===================================  =======================
Before (RTL at a3d923c)         round 1, qubits 15, 16 and 28        3 corrections, 4 steps
After (RTL at ff4d2f6)          round 1, qubit 29                    1 correction, 2 steps
==============================  ===================================  =======================

E1 slots are now numbered by the pair index i of their data qubit (row 2i+1), so the
weight addresses and the reported qubit numbers keep their form, and what moves is the
row that owns slot i (i in even columns, i+1 in odd ones) and the row that it ends at.
The tiles stay identical and take the parity of their columns from ``tile_id[0]``. The
model now checks that every check of a round holds exactly the qubits of its plaquette,
and nine directed, slot and protocol cases were rebuilt so that each still reaches what its title
describes. A reading of the corrected graph by a reader who had no part in it found no
fault in the graph and three in what followed from it (rows MG-1 to MG-3), all taken.

===========================================  ===============  ===============
Figure                                       Release 1.3      Release 1.4
===========================================  ===============  ===============
Tile cells at synthesis                      23,086           23,500
Tile cell area at synthesis                  3,257.7 um2      3,296.9 um2
Round interval at 0.5% (test=sustained)      134 cycles       132 cycles
Same, round buffer full                      163.5 cycles     160.6 cycles
Slowest window of the stream (MAX_CYCLES)    1,141 cycles     1,128 cycles
===========================================  ===============  ===============

The throughput figures come from the sign-off's bench check on the RTL of this release
(``--only lock,design,bench``), against 900 cycles a round and the 1,800 cycles that the
specification aims at for the slowest window.

3 APB read at the fall of rst_n
===============================

A read whose access the clk side had finished when ``rst_n`` fell ended OKAY with PRDATA
0 (ID, POWER and CTRL alike). The clk reset cleared the read response while the
acknowledge was still in the pclk synchronizer, and the acknowledge and the reset flag
cross in separate synchronizer bits, so pclk could take the acknowledge one edge ahead of
the flag and answer with the cleared response. The reset now leaves the response and its
error bit alone until the synchronized request is low, which happens only after pclk has
taken them, and still clears both within the 40 cycles of ``rst_n``. The crossing
configuration states this as the reason for the two registers.

The reset_clk run now reads ID, POWER and CTRL with the fall of ``rst_n`` at each of the
34 clk cycles after the read's setup edge.

===================  =================================================================
RTL                  Reads at the fall of rst_n (34 placements of each register)
===================  =================================================================
65389d7, before      FAIL: 27 reads end OKAY with PRDATA 0, falls 17.9 to 27.6 ns
                     after the setup edge
a3d923c, after       PASS: 18 OKAY with the register's value and 16 PSLVERR for each
                     register, the last ending 49.8 ns after the fall
===================  =================================================================

4 Carry at re-enable
====================

A CTRL write that set DECODE_EN in the cycle in which a trailer entered the output
buffer dropped the carry of the next window. decode_start set the discard flag from
BUSY, which is still high in that cycle, and the flag then outlasted the trailer. The
window that ends in that cycle has sent its carry words already, so the flag is no longer
set for it. The apb_conflicts run now places the write so that it acts in each clk cycle
from 14 before to 9 after the trailer of a window in decode, and checks the next two
windows against the model (cases reenable_window_in_decode and reenable_carry).

===================  =================================================================
RTL                  Re-enable sweep (24 clk cycles)
===================  =================================================================
65389d7, before      FAIL at the trailer's cycle: window C gives 0 corrections in 8
                     steps against the model's qubit 71 in 2
d674c50, after       PASS in every cycle, each placed at its first attempt
===================  =================================================================

5 Assertions in the sign-off's simulator
========================================

The testbench takes the arming fix of run record Release 1.3, section 4, unchanged (its
sha256 was 8c0ff776...0da before the new tests went in). With it armed, the top's
clock_held_open and offer_while_stopped fired in every Verilator run, because Verilator
5.046 evaluates ``$past``, ``$stable`` and the antecedent of ``|=>`` in a generate loop
against another iteration's signal. Both properties, and the tile's lost_root, now
compare registered copies of the past values, one set for each loop iteration, with the
same cycles, disable conditions and messages. The copies and the checks are left out of
synthesis, and a synthesis of the top with the tiles as black boxes and of the parent
table, with registers kept, gave the same netlists as before.

=====================================================  =================================
Run                                                    Result
=====================================================  =================================
Bench, top, arming fix with the old properties         FAIL, 0 of 12: clock_held_open
                                                       of tile 1 in 7 runs,
                                                       offer_while_stopped of tile 3 in 5
Bench, top and tile, arming fix and new properties     PASS, 12 of 12 at each level
Recipe assertion_gate_held_open, top, Verilator        FAIL, 0 of 12, clock_held_open
Recipe assertion_gate_misses_request, top, Verilator   FAIL, 11 of 12 runs fail with
                                                       offer_while_stopped
Recipe assertion_lost_root, top, Verilator             FAIL, 0 of 12, lost_root
``make assertion-cases``, both simulators              14 of 14 recipes fail first with
                                                       their own assertion
=====================================================  =================================

On the five gate and lost_root recipes, the project's simulator gave the same list of
failures, time and assertion, with the old and the new properties. The gate-level runs
of the top's sign-off (24 of 24) now also run with the assertions armed.

6 Hold margins and the top's cells
==================================

The top's hold repair margin of 15 ps was 5 ps plus two losses, 5.1 ps from the global
routes to the sign-off and 4.8 ps from the sign-off to flat timing. Only the inputs timed
from clk's mean arrival lose the second one, because their reference register lies in a
tile in flat timing (syn_data[32]: 6.9 ps with the tile views, 0.1 ps flat). Every
endpoint is now repaired to 11 ps, and the syndrome, cor_ready and clk scan inputs
against a minimum input delay 7 ps below their budget's. The trials ran on the RTL with
the repairs of sections 3 and 4 and the graph of Release 1.3, each with the sign-off's
timing groups alone (``--only timing``).

=========================================  ============  ============  ============
Top, same RTL                              Margin 15     11, +7 at     11, +7 at
                                                         clk inputs    syn and scan
=========================================  ============  ============  ============
Placed cells (flow's final report)         45,581        44,383        44,338
Hold at FF, sign-off                       +9.1 ps       +6.8 ps       +6.1 ps
Setup at SS, sign-off                      +40.1 ps      +49.6 ps      +45.2 ps
=========================================  ============  ============  ============

Setup at SS is limited in all three by the path from cor_ready into the collector's
level counter, whose segment through u_collector carries two or three hold buffers. The
first split was taken, since cor_ready's budget counts from the same reference.

On the RTL of this release the top placed 43,625 cells, 2,854 of them hold buffers and
5,957 setup buffers, against 45,676, 4,408 and 6,135 at Release 1.3 (``make
top-cell-report``). Its whole sign-off gave hold +6.7 ps at FF and setup +57.5 ps at SS,
and flat timing hold +6.2 ps at the tiles' endpoints and +6.8 ps at the top's, with
setup +57.1 ps. The row top-placed-cells left signoff/pending.

7 The top's mutants
===================

The graph's RTL changed the top's mutant draw. On the RTL of this release, with the cases
before the additions below, the top's mutant check (``--only mutants``) caught 25 of
30 over all modules (5 others proved equivalent) and 17 of 20 controls. Two of the new
survivors changed the lowest vertex id that a root keeps, which matters only as level 0
of the search in an even cluster with a cycle: number 28 reloads a tile-3 vertex's id in
every cycle, and control 114 keeps local vertex 8 of tile 0 from taking a lower id by an
add. The case lowest_from_adds places roots in tile 3 whose lowest vertex lies in tile 2,
and a root at vertex 8 of tile 0 that takes vertex 1 by an add, and the cases
tile3_roots_1 to tile3_roots_7 make every local vertex of tile 3 the root of a square
whose lowest id comes by an add, each where a search from the root would correct other
edges. The edge_slots run decodes them after cycle_roots. Hand-made copies of both
faults pass the bench without the cases and fail with them (edge_slots, window 34 for
vertex 8 of tile 0, window 35 for vertex 0 of tile 3), and the check then caught both::

    PASS  mutants      2 of 2 items passed, 1017 s
        note: survivor 1 (all): rtl/ufd_vertex_array.sv:212: u_tile_1.u_vertex_array.g_edge[46].weight[3] stuck at 0
        note: survivor 5 (all): rtl/ufd_tile_boundary.sv:151: bit 0 of 'idle_count + 4'd1' stuck at 1
        note: survivor 17 (all): rtl/ufd_vertex_array.sv:281: u_tile_6.reset_n stuck at 1 in 'todo[e] <= 1'b0;'
        note: survivor 19 (all): rtl/ufd_peeler.sv:374: u_tile_6.u_peeler.g_round[1].g_column[0].g_row[4].seam_bits[2] stuck at 0
        note: survivor 92 (control): rtl/ufd_tile_boundary.sv:145: u_boundary_1.cmd_valid_q inverted in 'cmd_valid || cmd_valid_q'
        note: survivor 100 (control): rtl/ufd_merge_arbiter.sv:184: the value after 'if (!rst_n) begin' stuck at 0

That is 26 of 30 over all modules against the 26 needed, and 18 of 20 controls, so the
'tool:' row that the check had stood under since Release 1.2 left signoff/pending, which
is now empty. The proofs still run under a fixed limit of 20 s of CPU. The bench's twelve
runs took 32.4 s with the new cases against the budget of 40 s. The survivors left change
no output port: 1, 17 and 19 for the reasons of runs/release_1_2.rst, section 6, 5 and
control 92 only keep a tile's clock gate open, and control 100 takes the reset off tile
2's lowest ids, which every window's load writes before they are read.

8 Not run or not met
====================

* ``make release`` was not run on these layouts, so the release bars (the record check
  among them) were not applied; the whole runs wrote runs/signoff.csv for it.
* The change lists of the metal-only stages name nets and spares of the Release 1.3
  layouts and were not run on these (they run at commit 36e2eb0).
* ``make tile-powers`` and the power with the array off were not run again; their last
  figures are those of Release 1.2.
* The testbench checks the 4-pclk bound of a read that ends OKAY at the fall of
  ``rst_n``, but not the bound of 6 pclk cycles that the interface description gives for
  every transfer that meets the reset. The longest such read ended 49.8 ns after the
  fall, within it.
* The model was not compared again with a separate implementation on the corrected
  graph.
* The sign-off's DRC ran on sampled windows, the kit has no antenna rules and no LVS
  deck, and one RC model serves all corners.
