==================================
Dunlin-UFD protocol models
==================================

1 Design
========

The cross-tile find, union, add and refresh protocol of the specification
(sections 5.1 to 5.6) and the tile ports and messages of the interface
description (sections 3 and 4) are checked with two Murphi models before the
RTL of the link port, the parent table and the merge arbiter is written.

The message model, ``model/murphi/ufd_messages.m``, holds three tiles with
their engines, servers, merge arbiters and boundary-list tags, and the
crossbar between them, at the level of single messages. A message that a
tile's state does not expect is an error. The pipeline model,
``model/murphi/ufd_find_pipeline.m``, holds one tile cycle by cycle: the
walker, the path-compression write-back, the merge arbiter, the server and
the four message registers of the link port, with a remote tile that stands
for the crossbar and every other tile.

Both models are checked by Rumur, an explicit-state Murphi checker, from the
Debian package ``rumur`` (version 2025.02.02-1). ``make model`` runs
``model/murphi/run.sh``, which generates each verifier, compiles it with
``cc -O2 -mcx16 ... -lpthread`` for 4 threads and runs it with a limit of
300 s. The script fails when a checked model reports an error or a cover that
is not reached, when a fault variant (section 6) does not report its failure,
and when a build fails or a run reaches the limit. It writes every generated
file and log to ``build/murphi/`` and a one-line result per run to
``build/murphi/summary.txt``. The runs are not part of CI.

2 Message model
===============

2.1 Contents
------------

The elements of the protocol and their form in the model are listed below.

=============================  ==================================================
Element                        Model
=============================  ==================================================
Window controller              Commands GROW, FIND, UNION (repeated while a link
                               was refused), ADD and REFRESH, each issued to all
                               tiles at once
Barrier                        Passes when every engine is idle, every tile
                               input buffer is empty, and every crossbar request,
                               response and notice buffer is empty
Parent table                   One pointer per vertex, written only by the
                               vertex's own tile
Root table                     Size, parity, neutral flag, lowest id and lost
                               flag per root, kept by the root's tile
Root-find engine               One walk at a time per tile. Local pointers are
                               read in the tile and a remote pointer with RD and
                               PTR. The root is written into every visited local
                               vertex when the walk ends.
Server                         Answers RD with the pointer, and with the root data
                               when the vertex is a root, and never forwards
Merge arbiter                  Grants a link only when the loser is still a root,
                               applies adds, and takes links from its own engine
                               and from the crossbar in either order
Messages                       RD, LINK (request class), PTR, LACK, ADD (response
                               class), notice broadcast
Buffers and credits            Per tile and class, one crossbar input buffer and
                               one tile input buffer of depth 2, each with a
                               credit counter, and per tile one notice buffer of
                               depth 1 with its credit
Boundary lists                 Tag and touched flag per vertex, grow flag set by
                               REFRESH
=============================  ==================================================

Every step of a tile, the crossbar or the controller is one rule of the model,
so the checker tries every order of them. Local pointer hops of a walk are
taken in one rule, because between two remote hops no other unit of the tile
writes the pointers the walk reads, apart from a link on the root that ends
it. A tile takes a notice in the step in which the crossbar broadcasts it,
because the notice input has no credit.

2.2 Size
--------

The model is cut to the smallest size at which requests collide. Its sizes
are listed below against the design.

==============================  ============  =====================================
Item                            Model         Design
==============================  ============  =====================================
Tiles                           3             8
Vertices                        4             63 per tile
Edges that fill in one step     up to 3       up to every owned edge
Request and response buffers    depth 2       4 entries (interface description 3.1)
Notice buffer                   depth 1       not stated
Outstanding requests per tile   1             1
Cluster size                    0 to 15       0 to 511
==============================  ============  =====================================

2.3 Scenarios
-------------

The model has 18 start states, the 16 defect sets of the ring windows, DR-3
and DR-5. It returns to a start state after each ring window and after the
step of DR-3 or DR-5.

The ring windows place v0 and v1 in tile 0, v2 in tile 1 and v3 in tile 2.
Their edges are v0-v1 and v1-v2 (owned by tile 0), v2-v3 (tile 1), v3-v0
(tile 2), and boundary edges at v1 (tile 0) and v3 (tile 2). A window starts
with any of the 16 sets of defects on singleton clusters. Step 1 fills any
set of up to three edges, or none, as edges of weight 0 do. Every later step
fills a non-empty set of up to three open edges with a growing end. The
window ends when no such edge is left. Growth counters and weights are not
modelled, so every set of up to three edges that can fill together is tried.

The DR-3 scenario is the case of the design review (DR-3) and is listed
below. A model vertex stands for the number of checks given, so the clusters
have the sizes of DR-3. All three edges fill in one step.

=========  ====  ======  ======  =========================================
Vertex     Tile  Checks  Defect  Cluster at the start
=========  ====  ======  ======  =========================================
a (v0)     0     2       yes     root of a, size 3
b (v1)     1     4       yes     root of b, size 4
a1 (v2)    1     1       no      in a, pointer to a in tile 0
c (v3)     2     2       yes     root of c, size 2
=========  ====  ======  ======  =========================================

Its edges are a-b (owned by tile 0), a1-b (tile 1) and c-a (tile 2). Without
the barriers, tile 2's link of c to a raises a's size while tiles 0 and 1
compare a and b, and each can judge the other root the loser.

The DR-5 scenario has clusters x0 <- x1 in tile 0 and y0 <- y1 in tile 1, of
size 2 each. Seven edges x1-y1 owned by tile 0 and seven edges y1-x1 owned by
tile 1 fill in one step. Each of the 28 walks of FIND reads two pointers in
the other tile, so each tile sends 14 RD in FIND and again in the first union
round. The case was run at the seven finds each way of the design review and
was not reduced.

2.4 Properties
--------------

The properties that the checker evaluates in every reachable state are listed
below.

===================================================  ====================================
Property                                             Holds
===================================================  ====================================
Parent pointers form no cycle                        always
A root loses at most one link in a step              always
Root data is the sum over its cluster after add      in REFRESH and at the start of a step
(size sum, parity XOR, neutral OR, lowest id MIN)
No message or notice outlives a step                 at the start of a step
Refresh leaves every tag on the current root and     at the start of a step
no vertex touched
Refresh sets every grow flag to odd and not          at the start of a step
neutral of its cluster
Every step ends (liveness: a step start is           always
reachable)
No deadlock (a state with no transition that         always
changes it)
===================================================  ====================================

The assertions below are errors inside the rules. Every message that arrives
in a state that does not expect it is one of them.

* RD at a tile that does not hold the vertex.
* LINK outside a union round, or at a tile that does not hold the loser.
* PTR without a read outstanding, or for another vertex than the one read.
* LACK without a link outstanding.
* ADD outside the ADD phase, at a tile that does not hold the root, or on a
  vertex that is not a root.
* Notice outside UNION and ADD.
* A message or a notice sent without a credit.

An RD in the GROW phase needs no check of its own, because a message still in
flight at the start of a step already breaks an invariant. The check that a
vertex that lost a link is never a root again belongs to the pipeline model,
because only a write-back in the cycle of a link can undo one.

Eleven covers make the run fail unless the collisions below are reached: a
refused link, a second union round, a PTR naming a root that has since lost a
link, a LINK whose winner or whose loser is no longer a root, an ADD through
the crossbar, a boundary add and a lost root in one ADD phase, a refresh that
reads a remote tag, a request in every tile's input buffer at once, both DR-5
tiles waiting for a PTR at once, and DR-3 ending its step as one cluster.

2.5 What the model leaves out
-----------------------------

The model leaves out growth counters, weights and the neighbour buses (GROW
fills any allowed set of edges), peeling and reports, and the command bus.
The barrier is the condition that nothing is busy or in flight, not the
8-cycle idle count of the specification, section 5.1. Buffers hold 2 entries
instead of 4, and the notice buffer 1. The neutral and lowest-vertex flags
that REFRESH stores per vertex are not modelled, only the grow flag. A tile
takes its work items in one order, the lowest edge or vertex first, so other
orders of the RTL are not covered. The crossbar may delay any message and
forwards in any order, which covers its round-robin without checking
fairness.

3 Pipeline model
================

3.1 Contents
------------

One rule firing is one clock cycle of the tile. Every unit reads the state at
the start of the cycle, and every write lands at its end. The units and the
timing of each are listed below.

=====================  ===========================================================
Unit                   Behaviour per cycle
=====================  ===========================================================
Walker                 Reads one local pointer, or loads an RD into the request
                       output register, or takes a PTR from the response input.
                       When a read finds the root, the root is written into every
                       visited local vertex in the same cycle.
Merge arbiter          Takes one link or one add per cycle, round-robin between
                       the engine's request and the head of the crossbar input.
                       Grants a link when the loser's pointer at the start of the
                       cycle is its own, and writes the winner at the end of the
                       cycle.
Server                 Takes an RD from the head of the request input and loads
                       the PTR into the response output in the same cycle, with
                       the pointer of the start of the cycle.
Request input          One entry, RD or LINK, to the server or the arbiter.
Response input         One entry, PTR or LACK to the engine, ADD to the arbiter.
Request output         One entry, RD or LINK of the engine.
Response output        One entry, shared by the server's PTR, the arbiter's LACK
                       and the engine's ADD, in that order of priority.
Remote tile            Takes at most one action per cycle. It answers the tile's
                       request, takes the tile's response, or takes one step of
                       its own engine (walk, RD, LINK, link of a remote loser,
                       ADD).
=====================  ===========================================================

The specification states no stall or bypass inside the tile, and the model
adds none. The server reads in the same cycle as the walker and the arbiter,
a read in the cycle of a link write returns the old pointer, and no unit sees
another unit's write of the same cycle. The only waits are for a free output
register and for the response output, which the answers take first.

3.2 Scenarios
-------------

Vertices 0 to 2 sit in the tile and vertices 3 and 4 in the remote tile. The
three scenarios below each run with four sets of remote weights (each remote
vertex at its weight or 4 heavier), which gives 12 start states.

========  ==============================  ==============================  =========================
Scenario  Start                           Tile edges                      Remote edges
========  ==============================  ==============================  =========================
S_LOSER   0 -> 1 -> 2, weights 1, 1, 1,   (0, 3), (1, 4)                  (3, 0), (4, 3)
          4, 4
S_ADDS    all roots, weights 1, 1, 4,     (0, 1), (1, 3), (2, 4)          (3, 2), (4, 2)
          1, 2
S_RACE    0 -> 3 -> 1 across the seam,    (2, 4), (0, 2)                  (3, 4), (4, 2)
          weights 1, 1, 4, 1, 5
========  ==============================  ==============================  =========================

S_LOSER puts both the engine and the crossbar on the local loser 2. S_ADDS
brings local and crossbar adds to the same root. S_RACE lets a crossbar link
on root 1 arrive in the cycle in which the walker reads 1 after a remote hop.

3.3 Properties
--------------

The pipeline model checks that parent pointers form no cycle, that a root
loses at most one link in a step, that a vertex that lost a link is not a
root, and that size, parity and lowest id are conserved at the end of ADD,
with the liveness property and the deadlock check. Two assertions check the
write-back. In every phase the write-back never moves a vertex into another
cluster. In FIND and ADD it stores a vertex that is still a root at the end of
the cycle. Every message that the tile or the remote tile does not expect is
an error, as in section 2.4. Nine covers require the walker to read a root in
the cycle in which it is linked, the server to read a pointer in the cycle in
which a link writes it, the server and the walker to read in one cycle, both
arbiter inputs to hold a link on one root and to hold an add in one cycle, a
write-back and a link write in one cycle, a link granted to a winner that is
no longer a root, a refused link and a second union round.

3.4 What the model leaves out
-----------------------------

The pipeline model leaves out REFRESH, notices and boundary adds, which the
message model covers. The remote tile follows its own pointers in one action
and takes at most one action per cycle, and it is one tile, so remote timing
is not cycle-accurate. Credits are replaced by the one-entry registers. The
crossbar delay is any number of cycles.

4 Running
=========

The commands below run the models. With no argument the script runs every
model and every fault variant.

.. code-block:: text

   make model
   model/murphi/run.sh                          # everything
   model/murphi/run.sh ufd_messages             # one checked model
   model/murphi/run.sh ufd_find_pipeline
   model/murphi/run.sh ufd_messages_single_class
   model/murphi/run.sh faults                   # every fault variant

A verifier built with ``--max-errors`` above 1 exits with status 0 when it
finds fewer errors than that limit, so the script takes the error count from
the verifier's log and never its exit status alone. The fault runs use a
limit of 100 errors and print the first error.

5 Results
=========

The checked runs below were made on this machine with 4 threads, which other
jobs shared. Run times vary by up to 20 s between runs.

=============================  =========  ==========  ========  ===========
Run                            States     Rules       Time (s)  Result
=============================  =========  ==========  ========  ===========
ufd_messages                   2,594,166  6,091,439   114       no error
ufd_messages, single class     2,252,562  4,899,797   103       no error
ufd_find_pipeline              7,448      14,771      below 1   no error
ufd_messages, depth 1          2,408,457  5,531,356   96        no error
ring windows alone             2,539,122  5,966,157   113       no error
DR-3 alone                     6,300      16,149      0.3       no error
DR-5 alone, 7 finds each way   48,744     109,133     5         no error
=============================  =========  ==========  ========  ===========

The search of ``ufd_messages`` ends after about 19 s, and the rest of its time
is spent proving the liveness property. The script makes the first three
runs. The depth-1 run was made once by hand with the covers on, and the three
scenario runs once by hand with the covers off, because each cover needs the
other scenarios. A full run of the script, with the fault variants of section
6, took 15 to 17 minutes.

6 Fault variants
================

Each variant is a constant in its model, false or 0 in the checked model.
The script sets one at a time and requires the failures listed below. Every
invariant, every assertion and every error of sections 2.4 and 3.3, the
liveness property and the deadlock check of both models fail in at least one
variant. State counts of fault runs depend on the thread schedule,
because the run stops after 100 errors.

======================  =================================================  ======================================
Variant                 Change                                             Failures reported, first one first
======================  =================================================  ======================================
NO_ROOT_CHECK           Arbiter grants without checking the loser          A root loses two links
ADD_AT_LINK             Loser data added to the winner at the link, no     Root data is not the sum, and a cycle
                        ADD phase (sizes change during union)              of parent pointers (DR-3)
ADD_TO_WINNER           Add sent to the loser's pointer without a walk     Add lands on a vertex that is not a
                                                                           root
BARRIER_TILES_ONLY      Barrier ignores crossbar and notice buffers        A notice outlives the step, and a
                                                                           notice outside UNION and ADD
NO_LINK_NOTICE          Arbiter broadcasts no notice for the loser         A tag is not the current root
NO_ADD_NOTICE           Adds broadcast no notice                           A grow flag does not match its
                                                                           cluster
FORWARD_READS           Server forwards an RD to the next pointer's tile   PTR names another vertex than the
                                                                           read
NO_REFUSAL_ANSWER       Refused link not answered                          Deadlock
RETRY_OLD_ROOTS         Refused link resent without finding roots again    Liveness, a step never ends
                        (DR-3 and DR-5 only, covers off)
ANSWER_NO_CREDIT        Arbiter answers a LINK without a response credit   Message sent without a credit
                        (depth 1)
NOTICE_NO_CREDIT        Arbiter links without a notice credit              Notice sent without a credit
STRAY = 1, 2            LINK and PTR, or LACK and ADD, delivered at        LINK outside a union round, PTR
                        REFRESH (DR-3 and DR-5 only)                       without a read, LACK without a link,
                                                                           ADD outside ADD
STRAY = 3, 4, 5         RD, LINK or ADD delivered to a tile that does not  RD, LINK or ADD at a tile that does
                        hold the vertex (DR-3 and DR-5 only)               not hold the vertex
COMPRESS_ROOT           Write-back also writes the root into itself        A vertex that lost a link is a root
(pipeline)
NO_ROOT_CHECK           Arbiter grants without checking the loser          A root loses two links
(pipeline)
ARBITER_BOTH            Arbiter takes both inputs in one cycle             A root loses two links, and root data
(pipeline)                                                                 is not the sum
LINK_IN_FIND            Links are made and accepted during FIND            Write-back in FIND stores a vertex
(pipeline)                                                                 that is not a root
LOSER_BY_ID             The tile picks the loser by id alone               Parent pointers form a cycle
(pipeline)
WRITEBACK_ROOT0         Write-back of the second walk uses the first       Write-back moves a vertex into
(pipeline)              walk's root                                        another cluster
ADD_TO_WINNER           Add sent to the loser's pointer without a walk     Add lands on a vertex that is not a
(pipeline)                                                                 root
NO_REFUSAL_ANSWER       Refused link not answered, run once with and once  Deadlock, and with the deadlock check
(pipeline)              without the deadlock check                         off, liveness
STRAY = 1 to 9          One message of a wrong kind in a tile input or     The error for that message, one run
(pipeline)              output at the start                                each
======================  =================================================  ======================================

The credit fault shows only at depth 1. With three tiles and one request per
tile, at most one other answer waits in a tile's response output when its
arbiter takes a LINK, so at depth 2 the missing check is never exercised.

7 Findings and rules for the specification
==========================================

7.1 Findings
------------

Both models pass with the protocol as the specification states it. No cycle
forms, no root loses twice, the data of every root is the sum over its
cluster after ADD, REFRESH leaves every tag on the current root with the
right grow flag, every step ends, and no state deadlocks. DR-3 ends as one
cluster of size 9, and DR-5 completes with both tiles waiting for a PTR at
once.

The message model finds no deadlock with one shared class for all messages,
at depth 1 and at depth 2. With one outstanding request per tile, a server
that never forwards and responses that are always absorbed, at most one
request per tile is in flight, and the model reaches no state in which the
buffers along a cycle of waits are all full. At the model's size the
one-request rule is what removes the deadlock of DR-5. The two classes of the
specification, section 5.6, remain and make the argument hold without
counting requests, but the model does not show that they are needed.

A LINK whose winner is no longer a root is reached and granted. It is safe,
because every link goes from a smaller to a larger key of one snapshot, and
the add of the next ADD phase walks to the current root.

The write-back of path compression must not include the root that ended the
walk. In the counterexample the walker reads a local root in the cycle in
which the arbiter grants a crossbar link on it. A write-back of the root into
itself in that cycle erases the link, and the root is counted as lost while
it is still a root. The message model cannot show this, because a walk there
reads the root and writes back in one step.

7.2 Rules
---------

Each rule below was needed for the models to pass, or was chosen where the
specification is silent, and must be stated in the specification.

1. The write-back of a walk stores the root in every visited vertex of the
   tile whose pointer was not its own when read. The vertex that ended the
   walk is never written.
2. The merge arbiter checks only the loser. A link whose winner is no longer
   a root is granted.
3. The merge arbiter takes one link or one add per cycle, round-robin between
   the engine and the crossbar input.
4. A tile that sends an ADD, or applies an add to a local root, broadcasts the
   notice naming the root with it, and holds a response credit and a notice
   credit before it sends. The tile that receives an ADD sends nothing.
5. The merge arbiter takes a link only while it holds a notice credit, and a
   link from the crossbar only while it also holds a response credit. The
   server takes an RD only while it holds a response credit. A request waits
   at the head of the request input until then.
6. A refused link is answered with LACK and granted = 0.
7. The response output of a tile is shared by the server's PTR, the
   arbiter's LACK and the engine's ADD. Answers to requests take it first,
   and the engine's ADD waits for a free cycle.
8. The request input passes one request per cycle, an RD to the server or a
   LINK to the arbiter.
9. Every union round finds both roots of a pending edge again.
10. The sizes compared in the union rounds of a step do not change before the
    ADD phase. The root table serves, because adds are applied only in ADD.
11. Every add goes to the root found by a walk after the last union barrier.
12. A barrier also waits for the crossbar request, response and notice
    buffers.
13. Both notices are needed, the link notice naming the loser and the add
    notice naming the root.
14. Every tile uses the same loser rule, the smaller size and then the lower
    id, over the sizes of the FIND barrier.
15. A lost root keeps its size, parity, neutral flag and lowest id in the root
    table until its add has been sent in ADD.
16. A tile takes a notice in any cycle. A notice is expected only in UNION and
    ADD, and any message that the tile's state does not expect is an error of
    the design, for an assertion in the design to check (section 9).

8 Bench cases
=============

The counterexamples of section 6 and the scenarios DR-3, DR-5 and S_RACE give
eight cases to the protocol run of the top-level bench (Dunlin-UFD top-level
testbench, section 4), and each subsection below names the scenario or the
fault variants that its case stands for. ANSWER_NO_CREDIT, NOTICE_NO_CREDIT,
LINK_IN_FIND, LOSER_BY_ID, the STRAY variants and the scenarios S_LOSER and
S_ADDS have no case of their own. The cases were first written for the
six-round window of the first plan, in which south tiles hold rounds 0 to 2.
The reference model's case generator places them into the four-round window,
in which south tiles hold rounds 0 and 1 (Decoder test cases, section 4). A
case whose checks lie in rounds 0 and 1 keeps them, and a case that crosses
the spine moves one round down, so that every check keeps its tile and every
spine edge stays a spine edge. The subsections below give each case as the
bench runs it, under the name of its folder in ``tests/cases``.

A check is named ``(r, b, k)`` as in the specification, section 2.1. Every
weight not listed is 15, and an edge of weight 0 is full at load, so step 1
forms the clusters. A weight-1 edge with a growing end fills in step 2. An odd
cluster left by a collision would grow over edges of weight 15 for 16 to 46
steps, so the cases of sections 8.1 to 8.3 add a short way to a boundary that
fills only after the collision. The reference model gives the expected words,
and its self-checks confirm that the named edges fill in their steps and that
no other edge does (Dunlin-UFD reference model, section 6).

The protocol run decodes the cases in the order 8.4, 8.5, 8.3, 8.2, 8.6, 8.1,
8.7, 8.9 and 8.8, each after DECODE_EN is cleared and set again, and compares
every window with the model's words, so in every case the window must close.
The run takes 63 us of simulated time. It passed in all six sign-off runs of
the bench on the tree of commit 2cbef83, three at each level, which the run
record Bench: protocol cases and queued requests gives.

The bench sees only the ports, so it cannot show which collision a case
reached. The occupancy build of the bench (``make bench-occupancy``,
Dunlin-UFD top-level testbench, section 6) binds a monitor into every link
port and the crossbar, and gives the request buffer occupancy and the
crossbar's waits for a request credit that section 8.9 names. The other
outcomes inside the design that the subsections name, the order of links on
one root and the reads between two tiles, were seen in an earlier monitor
build that is not part of the repository, and are not checked again by it.

8.1 DR-3 chain over tiles 0, 1 and 5
------------------------------------

dr3_chain_three_tiles is the bench case of DR-3 and of the faults ADD_AT_LINK,
ADD_TO_WINNER and RETRY_OLD_ROOTS. It lies one round down from the first plan,
and its clusters and edges are listed below.

=======  ====  ===================================  =======  =============================
Cluster  Size  Checks                               Defect   Weight-0 edges
=======  ====  ===================================  =======  =============================
A        3     (1,2,3) tile 0, (1,3,3) tile 1,      (1,2,3)  E0 of (1,2,3), T of (1,3,3)
               (2,3,3) tile 5
B        4     (1,3,4), (1,4,3), (1,4,4), (1,5,4),  (1,4,4)  E0 of (1,3,4), E1 of (1,3,4),
               all tile 1                                    E0 of (1,4,4)
C        2     (3,3,3), (3,4,3), tile 5             (3,3,3)  E0 of (3,3,3)
=======  ====  ===================================  =======  =============================

The weight-1 edges are E1 of (1,2,3) to (1,3,4) of B (owned by tile 0), E0 of
(1,3,3) to (1,4,3) of B (owned by tile 1) and T of (2,3,3) to C (owned by tile
5). In step 2 C
loses to A and A loses to B, and one of the two edges between A and B is
refused or finds one root. Which check of A is its root depends on the order
of the unions in step 1, and the collision holds in every order. The cluster
of 9 is odd and reaches the upper time boundary at step 3 over T of (3,3,3),
of weight 2. The window reports two corrections in round 1 and a trailer with
3 steps.

8.2 One loser named by two tiles
--------------------------------

loser_named_twice is the bench case of NO_ROOT_CHECK, NO_REFUSAL_ANSWER and
ARBITER_BOTH, and keeps its checks in rounds 0 and 1. The singleton
P = (0,3,3) in tile 1 sits between Q = {(0,4,3), (0,5,3)} in tile 1 (E0 of
(0,4,3) weight 0) and R = {(0,2,3), (1,2,3)} in tile 0 (T of (0,2,3) weight
0). The defects are (0,3,3), (0,4,3) and (0,2,3). E0 of (0,3,3), owned by
tile 1, and E0 of (0,2,3), owned by tile 0, have weight 1. In step 2 both
tiles name P as the loser. One link is granted, and the other is refused,
answered and retried in a second union round, or finds the new root of P. The
result is one cluster of 5 with 3 defects, which reaches the west boundary at
step 5 over E0 of (0,1,3), of weight 2, and E0 and W0 of (0,0,3), of weight 1.
The window reports four corrections in round 0 and a trailer with 5 steps.

In the monitor build tile 1 links P first, and the walk of tile 0 then finds
the new root of P, so no link on P comes from the crossbar and none is
refused. The refusal is reached in case 8.8.

8.3 Chain of links in one step
------------------------------

link_chain_one_step is the bench case of ADD_TO_WINNER and lies in round 0 as
first written. The checks (0,1,2) and (0,2,2) in tile 0 and (0,3,2) in tile 1
are singletons joined by E0 of (0,1,2) and E0 of (0,2,2), both of weight 0,
with one defect at (0,1,2). In step 1 the middle check wins the first link and
loses the second, so the add of (0,1,2) must walk to the final root. The
cluster of 3 is odd and reaches the west boundary at step 3 over E0 and W0 of
(0,0,2), both of weight 1. The window reports two corrections in round 0 and a
trailer with 3 steps.

8.4 Lone defect reaching the boundary
-------------------------------------

lone_boundary_defect is the bench case of BARRIER_TILES_ONLY and
NO_ADD_NOTICE, and of DR-4 without the link. The single defect (0,0,3) in
tile 0 has W0 of weight 1. In step 2 W0 fills, the boundary add is the only
notice of the step, and the cluster must stop growing. The window reports one
correction, round 0 and data qubit 6, and a trailer with 2 steps. A second
window without defects follows, in which step 1 goes from GROW to BFS_INIT,
and it reports only a trailer with 1 step.

8.5 Cluster formed in one tile beside the boundary
--------------------------------------------------

cluster_beside_boundary is the bench case of NO_LINK_NOTICE. The checks
(0,0,3) and (0,1,3) in tile 0 are joined by E0 of (0,0,3) of weight 0, the
defect is (0,0,3), and W0 of (0,0,3) has weight 2. The loser's list is touched
only by the link notice of step 1. W0 fills in step 3, and every member must
stop growing then. The window reports one correction, round 0 and data qubit
6, and a trailer with 3 steps.

8.6 Pointer chain over three tiles
----------------------------------

pointer_chain_three_tiles is the bench case of FORWARD_READS and lies one
round down from the first plan. The singletons (1,2,3) in tile 0, (1,3,3) in
tile 1 and (2,3,3) in tile 5, with defects at (1,2,3) and (2,3,3), are joined
by E0 of (1,2,3), owned by tile 0, and T of (1,3,3), owned by tile 1, both of
weight 1. In step 2 (1,2,3) loses to (1,3,3) and (1,3,3) loses to (2,3,3), so
the add walk of tile 0 reads a pointer in tile 1 that leads to tile 5, and
tile 1 must answer it. The cluster of 3 is even and stops. The window reports
one correction in round 1 and a trailer with 2 steps.

8.7 Seven finds each way across a seam
--------------------------------------

seven_finds_each_way is the bench case of DR-5 and WRITEBACK_ROOT0. Two
clusters X and Y span the seam of tiles 0 and 1 and are joined by seven edges
owned by each tile in one step. As first written, both clusters had their root
in tile 1, because at step 1 every root is the highest id of its cluster, and
tile 1 would have sent no read to tile 0. Each cluster therefore forms at load
in two parts, joined over the seam at step 2, so that the larger part holds
the root. The parts are listed below. Within a part the checks are joined at
load by the E0 and E1 edges between its columns, of weight 0.

=======  =====  ====================  ====================  =======  =================
Cluster  Round  Part in tile 0        Part in tile 1        Defect   Seam edge, weight
=======  =====  ====================  ====================  =======  =================
X        0      columns 0 to 2, 21    columns 3 and 4, 14   (0,2,0)  E0 of (0,2,0), 1
                checks                checks
Y        1      columns 1 and 2, 14   columns 3 to 5, 21    (1,3,6)  E0 of (1,2,6), 1
                checks                checks
=======  =====  ====================  ====================  =======  =================

After step 2 the root of X is in tile 0 and that of Y in tile 1, each cluster
of 35 checks. The T edges of (0,2,k), owned by tile 0, and of (0,3,k), owned
by tile 1, have weight 3 for k = 0 to 6, so the fourteen edges between X and
Y fill in step 3, seven in each tile. The walks of tile 0 read the pointers of
Y in tile 1, and those of tile 1 the pointers of X in tile 0. The cluster of
70 is even and stops, and the window reports 13 corrections and a trailer with
3 steps. In the monitor build, on the matching graph before Release 1.4, tile 0
sent 33 reads to tile 1 and tile 1 sent 18 reads to tile 0 over the window.

8.8 Link on a root while its own tile walks to it
-------------------------------------------------

link_during_walk is the bench case of COMPRESS_ROOT and S_RACE. A root is
named as loser by a link from another tile while its own tile walks to it.
Case 8.2 has this form, because tile 1 walks to P for its own edge while the
link of tile 0 on P reaches the arbiter of tile 1. The ports give no control
of the cycle in which the two meet, so this case varies the work ahead of
them.

The case places the clusters of 8.2 with Q above P, Q = {(1,3,3), (1,4,3)}
joined by E0 of (1,3,3) of weight 0, so that the edge P-Q is T of (0,3,3),
which the engine of tile 1 takes after the E0 and E1 slots of round 0. R and
E0 of (0,2,3) of weight 1 are as in 8.2, the defects are P, (1,4,3) and
(0,2,3), and T of (0,3,3) has weight 1. Every other edge of these five checks
has weight 4. Four windows surround them in tiles 0 and 1 with weights 1 to 3 and
with defects at 5 to 20 percent outside P, Q, R and their neighbours, drawn
from a fixed seed, so that a different number of work items stands ahead of
the edges of P in both engines.

In the monitor build the link of tile 1 on P came first in windows 1 and 3
and that of tile 0 in windows 2 and 4, and in windows 2 and 3 the other
tile's link on P was refused. The cycle in which the walk of tile 1 read P was
not observed, so the build does not show that a walk met a link on P in the
same cycle. The assertion lost_root in the parent table checks in every run
of the bench that a root which lost a link never points to itself again
before the next LOAD (Dunlin-UFD specification, section 5.8). It held in all
twelve runs, and it fails on a copy of the RTL in which REFRESH writes every
vertex's own id into its pointer (``make assertion-cases``).

8.9 Requests queued at one tile
-------------------------------

queued_requests comes from no scenario of the models, which hold request
buffers of depth 2 (section 2.2). In the occupancy build no other run of the
bench queued a request behind the head of a tile's request input. A tile
answers a read in the cycle after it arrives, and the request and response
credits go round in about the same number of cycles, so reads alone never
queue. A LINK waits at the head for one cycle when the merge arbiter takes a
local link first, and this case puts requests behind such a LINK.

A cluster A in round 1 of tile 0 takes an even cluster C over the seven other
tiles at step 2, so that one root in tile 0 is the root of checks in every
tile. At step 3 each of the seven tiles finds that root the loser to a larger
even cluster Y and sends its LINK to tile 0 in the same union round, while the
engine of tile 0 links seven pairs of its own in round 0 (six in the second
window). Three of the pairs have a third check one pointer hop further, which
moves the local links onto the cycles in which the LINKs arrive. The cluster
turns neutral through W0 of (1,0,0) at step 4, and each of the two windows
reports a trailer with 4 steps.

In the occupancy build of the protocol run the request buffer of tile 0
held two requests, and the crossbar held a request for tile 0 without a
credit for 10 cycles (``make bench-occupancy`` on the RTL of Release 1.4). No
run filled a buffer to its 4 entries (run record Request buffer occupancy and
proof). The queueing depends on the latency of
the engine and the crossbar in the RTL.

A full buffer is covered by a proof instead of a run. Over every input of
the link port, with the crossbar sending a request only while it holds one
of its 4 credits for the tile, the proof shows by induction that the buffer
never holds more than its 4 entries, that no request arrives while it is
full, and that every answer leaves in arrival order for the tile that asked
(``make proof-request-buffer``). Its cover reaches the buffer full for 3
cycles behind a waiting head and empty again. The engine's and the arbiter's
inputs are free in the proof, so it holds whatever the tile's own units do,
but it does not show whether eight tiles and the crossbar can fill a buffer.

9 What was not run
==================

The models were not run at the design's size, with buffers of 4 entries, with
more than three tiles, or with other orders of a tile's work items than the
lowest first. The pipeline model was not run with REFRESH, notices or
boundary adds, and its remote tile takes at most one action per cycle, so a
request and a response never reach the tile in the same cycle, although both
inputs can be full together. The single-class runs show no deadlock at the
model's size only, and are no proof that one class would serve eight tiles
with 4-entry buffers.

The bench runs every case of section 8 on the RTL at the design's size, with
eight tiles and 4-entry buffers, and leaves the points below open.

* No run fills a request buffer to its 4 entries. The case of section 8.9
  reaches two entries in the occupancy build (``make bench-occupancy``,
  protocol run). The full buffer, its back-pressure and its drain are
  covered by the proof of section 8.9 over the link port alone
  (``make proof-request-buffer``), not by a run of the whole design.
* The occupancy and credit figures of section 8.9 come from the occupancy
  build. The other outcomes inside the design that section 8 names come from
  an earlier monitor build, which is not part of the repository. The bench
  itself compares the words at the ports.
* In that earlier build the refusal of a link on a root that two tiles name
  is reached in two windows of case 8.8 and not in case 8.2.
* The assertion of section 8.8 (lost_root) and the assertions on unexpected
  messages that rule 16 of section 7.2 calls for are in the tile's RTL, in
  the link port, the merge arbiter and the parent table (Dunlin-UFD
  specification, section 5.8). The project's simulator evaluates them in every
  bench run (``make bench-occupancy``), and each fails first on a broken copy of
  the RTL (``make assertion-cases``). The sign-off's Verilator bench evaluates
  them too (design review, rows RL-10 and RL-13). They check
  what a tile receives and its own pointers, one tile at a time. They do not
  show that a walk met a link on the same root in the same cycle, which case
  8.8 aims at.
