======================================
Bench: mutants at the tile and the top
======================================

1 Runs
======

The sign-off command's mutant check was run at both levels (``signoff run ... --only
bench,mutants``), first on the bench of ten runs (commit 35d86a1, RTL before the top's
timing stages) and then on the bench of twelve runs with the edge_slots and
random_weights runs added (commit b2fffee). The draw is the command's default one.

2 Results
=========

The caught counts are listed below. The bars are 26 of 30 over all modules and 14 of 20
in control logic.

=====  =========================  ==============  ==============
Level  Draw                       Ten runs        Twelve runs
=====  =========================  ==============  ==============
tile   all modules                22 of 30        27 of 30
tile   control logic              13 of 20        15 of 20
top    all modules                22 of 30        26 of 30
top    control logic              12 of 20        18 of 20
=====  =========================  ==============  ==============

Most survivors of the first draw were bits of one edge slot, a boundary slot or one
vertex's flags that no window exercised. The edge_slots run fills every slot of every
tile in isolated pairs and covers neutral roots, spine children and roots that are not
the lowest vertex, and random_weights decodes windows with every weight from 0 to 15.

3 Survivors
===========

At the tile the mutants left are a request-buffer entry that no run fills (no run queues
a second request at one tile, a gap listed in signoff/pending), and others that change no
output: a loser choice or arbitration order that only moves which root wins, a lost reset
of pointers that LOAD always writes first, and a bus-mode bit that selects the same
outputs in both peeling modes. The request-buffer mutant has been caught since the
protocol run was added (Bench: protocol cases and queued requests). At the top the
all-modules figure sits on its bar, and its four survivors change no output in RTL, among
them a clamp that never isolates, which only the four-state netlist simulation can show.
The clean-checkout CI run with both levels' mutants took 16 minutes 41 seconds.

4 Survivors of Release 1.0
==========================

4.1 Method
----------

The survivors are those of the mutant check in the sign-off run of Release 1.0
(commit 5827702), at the tile 2 of 30 and 5 of 20 and at the top 4 of 30 and 2
of 20. Each survivor was run on all twelve runs with a copy of the bench that
also prints every change of ``syn_ready``, ``cor_valid`` and ``cor_data`` in
each clk cycle and every APB read value, built on the check's own mutated RTL
and selected with its mutant number, and the port record was compared with
that of the same build with no mutant on. Ten survivors change no port in
any run, and three change only the cycles at which windows end.

4.2 Answers
-----------

The survivors and their answers are listed below. A survivor that changes no
port is named with the reason from the RTL and with the netlist check that
sees the same fault in a netlist.

=====  ======  ====================================================  ==================================================
Level  Number  Mutant                                                Answer
=====  ======  ====================================================  ==================================================
tile   10      ufd_merge_arbiter line 167, bit 2 of the target size  Sizes only choose the link direction, so windows
               stuck at 1 in the add                                 end later (24 cycles in window 0 of
                                                                     random_weights). Caught by the trailer cycles of
                                                                     random_weights.
tile   27      ufd_parent_table line 428, ``job == JOB_UNION``       The edge list is empty in ADD and REFRESH, since
               stuck at 1 in the edge take                           UNION repeats until no edge is pending and LOAD
                                                                     clears it. No port. Netlist equivalence check.
tile   97      ufd_merge_arbiter line 101, ``prefer_remote`` stuck   Only the grant order changes (window 6 of
               at 1                                                  random_weights ends a cycle earlier). Caught by
                                                                     the trailer cycles of random_weights.
tile   102     ufd_link_port line 152, ``peel_init`` stuck at 0      The bus stays in BUS_SEARCH through peeling, and
               for the bus mode                                      its only reader tells BUS_GROW from the other
                                                                     two. No port. Netlist equivalence check.
tile   103,    ufd_parent_table line 173, reset of a parent pointer  LOAD writes every pointer before a walk or a
       111     lost                                                  read request reads one. No port. Netlist
                                                                     equivalence check.
tile   105     ufd_peeler line 564, the load of the report slot      The slot is loaded in every idle cycle before
               in REPORT_IDLE inverted                               REPORT, and the corrected edges do not change
                                                                     after the last PEEL, so it already holds the
                                                                     lowest slot. No port. Netlist equivalence check.
top    1       ufd_vertex_array line 188, tile 1, weight bit 3 of    Slot 46 is W1 of tile 1, which has c = 1, so the
               slot 46 stuck at 0                                    slot is absent, never fills and reads as 0. No
                                                                     port. Scan flush (a held flop on a chain, as in
                                                                     scan_flush_tile_cut on a weight flop).
top    12      ufd_tile_boundary line 147, the east neighbour        Tile 6's outputs are never unknown in RTL, and
               clamp of tile 6 never isolates                        tile 7 is off whenever tile 6 is. No port. The
                                                                     four-state netlist simulation, in which the
                                                                     boundary register behind the clamp turns
                                                                     unknown with the rail off, as in
                                                                     four_state_clamp_cut.
top    17      ufd_vertex_array line 251, tile 6, reset of the       LOAD clears every entry before the engine reads
               edge work list lost                                   the list. No port. Netlist equivalence check.
top    19      ufd_peeler line 329, tile 6, child bit of the own T   The bit is ``!north`` and tile 6 is a north tile,
               edge at the spine stuck at 0                          so it is 0 already. No port. In a south tile the
                                                                     same net is covered by spine_children.
top    91      ufd_parent_table line 474, tile 7, ``!loser_local``   A local link also sends a LINK to the own tile,
               stuck at 1 in the link request                        whose answer delays windows (5 cycles in window 0
                                                                     of random_weights). Caught by the trailer cycles
                                                                     of random_weights.
top    92      ufd_xbar line 161, reset of the buffer entries lost   An entry is read only while its held flag is set,
                                                                     and the flags are reset. No port. Netlist
                                                                     equivalence check.
=====  ======  ====================================================  ==================================================

The equivalence check compares the next-state function of every flop of the
netlist with the RTL, its reset included, so a lost reset or a stuck bit in a
netlist fails it. It is the sign-off's equivalence check and the equivalence
run of CI.

4.3 New check
-------------

The first case of random_weights is decoded with every round offered and cor_ready
high, so its timing depends only on the design. The bench now compares the clk
cycle of each of its 8 trailers, counted from the cycle in which the case's first
round is taken, with a table recorded from the RTL of Release 1.0. On the mutated
RTL the run failed with each of the three survivors that change timing. With no
mutant on it passed at both levels from the default start, and at the top from
three random starts. On the routed top netlist of Release 1.0, built as the
sign-off's netlist simulation builds it, it passed from all ones and from two
random starts with the same cycles. The run's simulated time is unchanged.

4.4 Results
-----------

The mutant check was run again at both levels on this bench with the default
draw (``signoff run ... --only design,bench,mutants -j 4``), the top first and
then the tile. The caught counts are listed below.

=====  ===============  ===========  ===========  =============  ===========
Level  Draw             Release 1.0  Now          Survivors      Wall time
=====  ===============  ===========  ===========  =============  ===========
tile   all modules      28 of 30     29 of 30     27             552 s
tile   control logic    15 of 20     16 of 20     102, 103,
                                                  105, 111
top    all modules      26 of 30     26 of 30     1, 12, 17, 19  1,410 s
top    control logic    18 of 20     19 of 20     92
=====  ===============  ===========  ===========  =============  ===========

The top's all-modules figure stays on its bar of 26. Its four survivors
change no port in RTL (4.2), so no bench run can catch them, and the draw is
not changed. The bench check measured 33.0 s of simulation at the top and
31.9 s at the tile in these runs, on a machine shared with other jobs.
