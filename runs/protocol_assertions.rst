===================
Protocol assertions
===================

1 Runs
======

The runs below were made on the tree of commit e05a84b, which adds the assertions, their
bad-input recipes and ``make assertion-cases``. The tree before it is commit f96a679. The
machine was shared with other sign-off runs at a load average of 8 to 11 on 15 cores.

=======================================================================  ============================  =========
Command                                                                  Result                        Wall time
=======================================================================  ============================  =========
``signoff run signoff/dunlin_tile.toml --only design,bench -j 2``        design and bench passed       246 s
``signoff run signoff/dunlin_ufd.toml --only design,bench -j 2``         design and bench passed       231 s
the same tile run on f96a679                                             design and bench passed       257 s
``make assertion-cases THREADS=2``                                       10 of 10 recipes fired first  81 s
``make assertion-cases THREADS=2 ASSERTION_RUNNER=assertion_run_bench``  10 of 10 recipes fired first  741 s
``make bench-occupancy``                                                 12 runs passed, no assertion  39 s
``make proof-request-buffer``                                            prove and cover PASS          60 s
``make proof-request-buffer-cases``                                      both recipes failed           10 s
``make tile-synth top-synth`` on both trees                              netlists byte-identical       30 s each
=======================================================================  ============================  =========

The sign-off runs ended SIGNOFF PARTIAL with every other group not run. The top's
synthesis read the tile's slow view of the prebuilt build of Release 1.0 on both trees.

2 Cause
=======

The protocol models call for an assertion that a root which lost a link never points to
itself again (Dunlin-UFD protocol models, section 8.8) and for one on messages that a
tile's state does not expect (section 7.2, rule 16). Neither was in the RTL, and the bench
cannot check either from the ports.

3 Assertions
============

Ten concurrent assertions were added, six in the link port on what arrives at its request,
response and notice inputs in each phase, one in the merge arbiter on adds from the
crossbar, and three in the parent table, on answers that the engine does not wait for and
on lost roots (Dunlin-UFD specification, section 5.8). lost_root is written once for each
vertex inside the loop that holds its pointer and root flag.

Three points of the first version were changed. The link-port assertions used
implication, which the SystemVerilog reader of the request buffer proof rejects, so that
proof failed at elaboration. They are now written as plain conditions, and the proof
removes them by name, because the port's inputs are free there. lost_root was one check
over a function that read the parent pointers directly. In the project's simulator it
fired at LOAD in every tile of an unbroken copy, because a function's other variables are
read after the clock edge, and it is now the per-vertex form, which reads only sampled
values. Every assertion was held off by ``!rst_n``, which does not disable it while the
reset is still unknown, and in four states each plain condition failed before the first
reset. They are now held off by ``rst_n !== 1'b1``.

4 Recipes
=========

``make assertion-cases`` applies each recipe to a copy of one RTL file, runs the directed
case list on the broken copy, and passes only when the run fails and the assertion that
the recipe names is the only one to fire at the first failing time. The target was seen
to fail on two recipes kept outside the repository: the first recipe of link_expected,
which fired notice_expected first, and a recipe that changes one comment, which passed.
The recipe of link_expected had let FIND link every pair with different roots. A local
link broadcasts its notice without any LINK message, so notice_expected fired at every
tile before a LINK reached its target. The recipe now links only pairs whose loser lies
in another tile.

The table below gives the time at which the named assertion fired first in each
simulator, in ns of simulated time.

============================  =================  ==================  =========
Recipe                        Assertion          Project simulator   Verilator
============================  =================  ==================  =========
assertion_read_from_self      request_expected   617                 607
assertion_read_wrong_vertex   read_expected      617                 607
assertion_link_in_find        link_expected      1,323               1,313
assertion_pointer_from_self   response_expected  623                 613
assertion_add_wrong_tile      add_expected       860                 850
assertion_notice_refresh      notice_expected    935                 925
assertion_add_short_walk      add_on_root        847                 837
assertion_read_twice          pointer_expected   623                 613
assertion_lack_for_read       answer_expected    623                 613
assertion_lost_root           lost_root          931                 921
============================  =================  ==================  =========

Every failure comes 9.6 to 10.1 ns later in the project's simulator than in Verilator,
and the named assertion fires first in both.

5 Before and after
==================

The bench times below are the sums of the twelve runs' wall times as the sign-off's bench
check measured them, against the budget of 40 s.

=======================================  ======================  ======================
Figure                                   f96a679                 e05a84b
=======================================  ======================  ======================
Assertions in the RTL                    none                    10
Tile bench, twelve runs                  44.4 s                  43.1 s
Top bench, twelve runs                   not run                 39.2 s
Tile synthesized netlist, sha256         4fa4de99d4c6...         4fa4de99d4c6...
Top synthesized netlist, sha256          ee6edb9a6ba9...         ee6edb9a6ba9...
Request buffer proof                     PASS                    PASS
=======================================  ======================  ======================

The tile's bench took as long before the assertions as with them, so the excess over
40 s comes from the load of the machine. The heaviest three runs (random_weights,
edge_slots, protocol) of the tile's bench binary took 8.6 to 9.8 s, 6.4 to 6.9 s and 5.1
to 5.2 s with the assertions evaluated, and 9.2 to 9.3 s, 6.0 to 7.2 s and 5.3 to 5.4 s
with ``+verilator+noassert``. The earlier records of the bench check, 23 to 30 s at each
level, were made on a quieter machine.

6 What was not run or not shown
===============================

* The assertions check one tile at a time. They do not show that a walk met a link on
  the same root in the same cycle, which the case link_during_walk aims at.
* The gate-level simulation group of the sign-off was not run at either level, and the
  coverage and mutant groups were not run at the top. The tile's coverage and mutant
  groups were run (section 7).
* The equivalence of the placed tile with its RTL was not run again. Its reference comes
  from the RTL through synthesis, whose netlists are unchanged.
* The Verilator form of ``make assertion-cases`` is not in CI, because it takes about 12
  minutes on two cores. The CI runs the form in the project's simulator.

7 Coverage and mutants
======================

``signoff run signoff/dunlin_tile.toml --only coverage,mutants -j 2`` on e05a84b passed
both groups, coverage in 561 s and mutants in 1,399 s. Lines reached 99.7% and branches
97.7%, and no line of the assertions is listed in coverage/uncovered.txt. The mutant group
reads the RTL with assertions ignored (``--ignore-assertions`` in its read_slang.ys), so
the assertions add no mutant. The benches caught 29 of 30 over all modules and 16 of 20
in control logic, with the survivors 27, 102, 103, 105 and 111 of the record Bench:
mutants at the tile and the top, section 4. Survivor 27 now stands 8 lines lower in rtl/ufd_parent_table.sv, at
line 436.
