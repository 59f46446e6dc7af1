=========================================
Dunlin-UFD weighted union-find decoder
=========================================

1 Design
========

Dunlin-UFD decodes the Z-check syndrome of a distance-13 rotated surface code with a
weighted union-find decoder and returns data-qubit corrections. A window of four
measurement rounds is decoded at a time. The decoder runs at 900 MHz (1.111 ns) in ASAP7 as
eight identical hardened tiles (``dunlin_tile``) under one top level (``dunlin_ufd``).
Every piece of decoder state sits in flip-flops beside the unit that reads it, and no array
holds more than 2,000 bits.

The top receives syndrome rounds on a 96-bit valid/ready port, differences each round
against the one before, buffers a window and loads its defects into the tiles. The tiles
grow clusters over the weighted matching graph in global steps, merge clusters through a
registered crossbar, and peel every even cluster into corrected edges. The top collects the
corrected data-qubit edges on a 32-bit valid/ready port and closes every window with a
trailer word. An APB slave on its own clock loads the edge weights and controls decoding
and the power state of the tile rail.

2 Matching graph
================

2.1 Checks and rounds
---------------------

A round holds 84 Z checks in 12 columns of 7. A check is named by its round ``r`` (0 to 3
inside a window), its column ``b`` (0 to 11, west to east) and its row ``k`` (0 to 6). The
syndrome bit of check ``(b, k)`` is bit ``7*b + k`` of the round word.

2.2 Edges
---------

Every edge joins two checks or one check and the boundary. The edges of one check
``(r, b, k)`` that it owns are listed below. The boundary is one vertex for the whole
graph.

======  ==================================================  ==========================
Slot    Other end                                           Exists for
======  ==================================================  ==========================
E0      ``(r, b+1, k)``, the east boundary at b = 11        every check
E1      ``(r, b+1, k+1)``                                   even b and k < 6
E1      ``(r, b+1, k-1)``, the east boundary at b = 11      odd b and k > 0
W0      west boundary                                       b = 0
W1      west boundary                                       b = 0 and k < 6
T       ``(r+1, b, k)``, the upper time boundary at r = 3   every check
======  ==================================================  ==========================

Check ``(b, k)`` holds data rows ``2k`` and ``2k+1`` of data columns ``b`` and ``b+1``
when b is even, and rows ``2k-1`` and ``2k`` when b is odd, leaving out rows outside 0 to
12. These are the Z plaquettes of the rotated code, with the two-qubit checks on the north
and south edges. Column parity is that of the global column ``b = 3c + cc`` (3.1), so it
alternates between column groups.

Each round therefore has 169 data-qubit edges (13 to the west boundary, 143 between
adjacent columns and 13 to the east boundary) and 84 measurement edges. The measurement
edges of round 3 end on the upper time boundary. The window has no lower time boundary, so
round 0 connects only to round 1 in time (see 4.4).

2.3 Data-qubit numbering
------------------------

The data qubit of a spatial edge is numbered ``q = 13*g + j``. The gap ``g`` is 0 for W0
and W1 and ``b+1`` for E0 and E1 of column ``b``. The position ``j`` is ``2*k`` for E0 and
W0, ``2*k+1`` for W1, and ``2*i+1`` for E1, where the pair index ``i`` is ``k`` in even
columns and ``k-1`` in odd columns. The numbers run from 0 to 168.

2.4 Edge weights
----------------

Every edge has a 4-bit calibrated weight from 0 to 15, written over APB. A weight is the
number of half-edge growth steps that fill the edge. After a tile reset every weight is 2.

3 Partition
===========

3.1 Tiles
---------

Tile ``t`` (0 to 7) has ``tile_id = t`` with column group ``c = t[1:0]`` and row
``h = t[2]``. It holds columns ``3c`` to ``3c+2`` and rounds ``2h`` and ``2h+1``. South tiles
(h = 0) hold rounds 0 and 1 and north tiles (h = 1) rounds 2 and 3. The sizing parameter
``VERTICES`` is 48, so the window depth is ``R = 2*floor(48/21) = 4`` rounds.

A tile's local vertex number is ``v = 21*lr + 7*cc + k``, with local round ``lr = r - 2h``
and local column ``cc = b - 3c``. Local vertices 42 to 47 have no check and take part in
nothing.
The global vertex id is ``{t[2:0], v[5:0]}``, nine bits.

3.2 Sizing
----------

The plan sets ``VERTICES`` at the value that brings the first synthesis nearest 26,000
cells per tile. Only 48 and 64 map whole column groups. The counts of the first synthesis
of the same RTL at the slow corner, with every register kept, are listed below, so
``VERTICES`` is 48.

==========  ============  ==============  =====================
VERTICES    Window depth  Cells per tile  Against 26,000 cells
==========  ============  ==============  =====================
64          6 rounds      35,661          +37%
48          4 rounds      24,299          -7%
==========  ============  ==============  =====================

3.3 Local edge numbers
----------------------

A tile owns the edges of its own checks (2.2). Its local edge number is
``e = 73*lr + s``, with ``s`` from the table below, so a tile has 146 edge slots. The same
numbering addresses the weights (interface description, section 3.2).

===========  ===================  ============================
Slot         s                    Present in
===========  ===================  ============================
E0           ``7*cc + k``         every tile
E1           ``21 + 6*cc + i``    every tile, pair index i (2.3)
W0           ``39 + k``           tiles with c = 0 only
W1           ``46 + k``           tiles with c = 0 only, k < 6
T            ``52 + 7*cc + k``    every tile
===========  ===================  ============================

All eight tiles contain the registers of all 146 slots, because the tiles are identical.
In tiles with c > 0 the W0 and W1 slots are absent: they never fill and are never reported.
Tiles with even c hold an even, an odd and an even global column, and tiles with odd c the
reverse, so each tile takes from ``tile_id[0]`` which row owns E1 slot ``i`` of each local
column and where that edge ends.

3.4 Seams
---------

An edge whose ends lie in two tiles crosses a seam and is owned by the west or lower tile.
E0 and E1 of local column 2 cross the east seam, except in tiles with c = 3, where they end
on the east boundary. T of local round 1 crosses the spine from a south tile to local round
0 of the north tile of the same column group, and ends on the upper time boundary in north
tiles. The vertices beside an east or west seam exchange two bits each way on the neighbour
buses, and those beside the spine one bit each way (6.6).

4 Decoding rules
================

These rules decide the corrections. They depend only on the syndrome and the weights, so
the reference model and the RTL agree bit for bit.

4.1 Defects
-----------

The defect of check ``(r, b, k)`` is its syndrome bit XOR the same check's bit in the round
before. The round before round 0 is the last round of the previous window. It is zero after
a clk reset and after decoding is enabled. The carry of the previous window (4.4) is then
XORed into the defects of round 0.

4.2 Clusters and growth
-----------------------

Every edge has a growth counter that starts at 0 when the window is loaded. An edge is full
when its counter is at least its weight, so an edge of weight 0 is full at load. A cluster
is a connected set of vertices joined by full edges. It is neutral when one of its full
edges ends on the boundary, and odd when it holds an odd number of defects. A vertex grows
when its cluster is odd and not neutral.

The window is decoded in growth steps. Step 1 does not grow. Every later step first adds,
to the counter of each edge that is not full, one for each end vertex that grows,
saturating at the weight. A boundary end never grows. The clusters are then formed again
from all full edges. Growth stops after the first step at whose end no vertex grows. The
number of steps is reported in the trailer, counting step 1.

4.3 Spanning forest and peeling
-------------------------------

A breadth-first search runs over the full edges from level 0. Level 0 holds the boundary
and, in every cluster that is not neutral, its lowest vertex by global id. A vertex that is
not yet reached joins level ``L`` (from 1 up) when one of its full edges ends at a vertex of
level ``L-1``. The boundary counts only for level 1. The vertex joins through the first such
edge in the rank order below, and that edge becomes its tree edge.

====  =====================================================
Rank  Edge of vertex (r, b, k)
====  =====================================================
0     own W0
1     own W1
2     E1 of ``(r, b-1, k-1)`` for even b-1, of ``(r, b-1, k+1)`` for odd b-1
3     E0 of ``(r, b-1, k)``
4     T of ``(r-1, b, k)``
5     own T
6     own E0
7     own E1
====  =====================================================

Peeling then runs from the deepest level up to level 1. The parity of a vertex is its
defect XOR the parities of its children. A tree edge is corrected when the parity of its
child end is 1.

4.4 Window boundary carry
-------------------------

A corrected T edge of round 3 is a measurement error that continues into the next window.
Its check is recorded in the 84-bit carry, which toggles that check's round-0 defect in the
next window and is then cleared. The carry is also cleared by a clk reset and when
decoding is enabled.

4.5 Reported corrections
------------------------

Every corrected spatial edge (E0, E1, W0, W1) is reported as one correction word with its
round and data qubit (7.2). Corrected T edges are not reported on the correction port. A
corrected T edge of round 3 reaches the window controller as a carry word (4.4). The order
of the correction words inside a window is free, and the trailer follows the last of them.

5 Step protocol
===============

5.1 Phases and barriers
-----------------------

The window controller drives every tile through the phases below with commands on the
command bus (6.4). After every command it waits for a barrier. A barrier passes when, at
least 6 cycles after the command left the controller, every tile's ``sts_busy`` is low and
the crossbar and the collector inputs are idle for 8 consecutive cycles. The 8 cycles
cover the longest register path between a send and its busy flag, so no message is in
flight when a barrier passes. ``sts_odd`` and ``sts_flag`` are sampled when it passes.

===========  ===================================================================
Command      Action in every tile
===========  ===================================================================
LOAD         Clears the window state and takes the tile's 42 defects.
GROW         Advances the counters (not in step 1), and marks the edges that
             became full. Flag: an edge became full.
FIND         Walks both ends of every newly full inner edge to their roots with
             path compression, and drops the edges whose ends share a root.
UNION        One union round over the edges still pending. Flag: an edge is
             still pending after the round.
ADD          Carries each root that lost a link this step, and each boundary
             union, to the current root (5.4).
REFRESH      Finds the current root of every touched list and sets the members'
             flags (5.5).
BFS_INIT     Sets level 0 (4.3).
BFS          Joins the vertices of level L. Flag: a vertex joined.
PEEL_INIT    Clears the peeling contributions on the neighbour buses.
PEEL         Absorbs the contributions of level L+1 and peels level L.
REPORT       Sends every corrected edge to the collector.
===========  ===================================================================

The window controller runs a window as follows. A step in which no edge became full skips
from GROW to the next step.

.. code-block:: text

   LOAD
   step 1: GROW(first); if flag: FIND, UNION until no flag, ADD, REFRESH
   while some tile is odd: next step: GROW; if flag: FIND, UNION until no flag, ADD, REFRESH
   BFS_INIT; BFS(1), BFS(2), ... until a level joins nothing
   PEEL_INIT; PEEL(M), PEEL(M-1), ..., PEEL(0), with M the last level that joined
   REPORT; trailer

5.2 Find
--------

Each tile keeps one parent pointer per vertex. The root-find engine follows one local
pointer per cycle. A pointer held by another tile is read with a request to that tile,
which answers with the pointer, and with the root's size, parity, neutral flag and lowest
id when the vertex is a root. A tile never forwards a request, so the requester continues
the walk. When a walk ends, the engine writes the root into every local vertex that it
visited (path compression) in one cycle. Pointers of other tiles are compressed only by
their own tile's walks. No link happens in the FIND phase, so every write-back stores a
true root.

5.3 Union
---------

In a union round a tile takes its pending edges one at a time and finds both roots again.
Equal roots end the edge. Otherwise the loser is the root with the smaller size, then the
lower id, and a link request (loser, winner) goes to the loser's tile. Sizes change only in
the ADD phase, so every union round of a step compares the same sizes, and every link goes
from a smaller to a larger (size, id) key, so no cycle can form. The merge arbiter of the
loser's tile takes one link per cycle, round-robin between its own engine and the crossbar.
It grants the link when the loser is still a root, writes the winner into the loser's
pointer, marks the loser as lost and broadcasts a notice naming the loser. A refused link
stays pending for the next union round.

5.4 Add
-------

In the ADD phase each tile walks from the pointer of every local root that lost a link to
the current root, and sends it the loser's size, parity, neutral flag and lowest id. The
root adds the size, XORs the parity, ORs the neutral flag and keeps the lower id. A newly
full boundary edge is an add of neutral = 1 (size 0, parity 0, lowest id 511) to the root of
its vertex. Every add also broadcasts a notice naming the root. No link happens in this
phase, so every add lands on a true root.

5.5 Refresh and lists
---------------------

Each tile keeps its vertices in per-cluster lists. A vertex's list is named by a tag, the
root of its cluster at the last refresh. A notice marks every local vertex whose tag equals
the named root as touched. In REFRESH the tile takes the lowest touched vertex, finds the
root of its tag and receives the root's parity, neutral flag and lowest id. Every vertex
with that tag then takes the root as its tag (lists with one root are spliced), sets its
grow flag to odd and not neutral, stores the neutral flag and whether it is the cluster's
lowest vertex, and is no longer touched. A list whose root lost a link is touched by the
link notice, and a list whose root took an add is touched by the add notice, so a cluster
that reaches the boundary without a link also stops growing.

5.6 Messages and credits
------------------------

The crossbar carries two message classes, requests and responses, each with its own input
buffers and credits, and a notice broadcast. A message crosses from one tile to another in
five cycles without contention: the sender's port register, the crossbar's input buffer,
its registered grant, its output register and the receiver's port register. The grant
register was added to the plan's four cycles to close timing at the crossbar's output
select. A tile has at most one request outstanding and
holds a response slot for it. Responses, adds and notices are always absorbed without
sending anything, so the response class always drains and the crossbar cannot deadlock.

======  ========  ===========================================  ========================
Type    Class     Payload                                      Answer
======  ========  ===========================================  ========================
RD      request   vertex                                       PTR
LINK    request   loser, winner                                LACK
PTR     response  vertex, pointer, root flag, size, parity,    none
                  neutral, lowest id
LACK    response  granted                                      none
ADD     response  root, size, parity, neutral, lowest id       none
======  ========  ===========================================  ========================

The message format is given in the interface description, section 4.

Each crossbar output holds 4 credits for the request input of its tile. It spends one on
every grant, and the tile returns one in the cycle after an entry leaves its request
buffer, so the buffer has 4 entries, one for each credit. A credit goes round in six
cycles: the grant, the crossbar's send and output registers, the tile's port register, the
entry taken from the buffer and the credit's return. The tile's 4 response credits take as
long, so reads alone arrive no faster than the tile can answer them. A request stays in the
buffer while its head waits for a response credit, a notice credit or the merge arbiter
(rule 5 of section 5.7), and requests beyond the 4 credits wait in the crossbar's input
buffers. Every tile has at most one request outstanding, so up to seven requests can be
addressed to one tile, and the credits, not the traffic, set the depth. A proof over every
input of the link port, with the crossbar sending a request only while it holds a credit,
shows by induction that the buffer never holds more than 4 requests, that no request
arrives while it is full, and that each answer leaves in arrival order for the tile that
asked (``make proof-request-buffer``, run record Request buffer occupancy and proof). The
bench's runs hold at most 2 requests in a buffer (``make bench-occupancy``, protocol run).

5.7 Protocol rules
------------------

The protocol was model-checked before its RTL was written (Dunlin-UFD protocol models,
sections 2 and 3). The rules below were needed for the models to pass, or settle what the
sections above leave open.

1. The write-back of a walk stores the root in every visited local vertex whose pointer was
   not its own when read. The vertex that ended the walk is never written, because a link
   granted on it in the same cycle would be erased.
2. The merge arbiter checks only the loser. A link whose winner is no longer a root is
   granted, since every link goes from a smaller to a larger key and the next ADD walks to
   the current root.
3. The merge arbiter takes one link or one add per cycle. Links alternate between the
   engine and the crossbar. A remote add goes before a local one, so the response class
   drains, and a local add waits at most for the adds of one phase.
4. A tile that sends an ADD, or applies an add to a local root, broadcasts the notice that
   names the root. The tile that receives an ADD sends nothing.
5. The arbiter takes a link only while it holds a notice credit, and a link from the
   crossbar only while it also holds a response credit. The server takes an RD only while
   it holds a response credit. A request waits at the head of the request input until then.
6. A refused link is answered with LACK and granted = 0. Without the answer the requester
   waits for ever.
7. Answers to requests take the response output before the engine's ADD.
8. Every union round finds both roots of a pending edge again, and every add goes to the
   root found by a walk after the last union barrier.
9. A barrier also waits for the crossbar's request, response and notice buffers.
10. A lost root keeps its size, parity, neutral flag and lowest id until its add has been
    sent in ADD.
11. A tile takes a notice in any cycle, and notices are expected only in UNION and ADD. A
    message that the tile's phase or engine state does not expect is an error of the
    design.

5.8 Protocol assertions
-----------------------

The tile's RTL holds concurrent assertions on the rules of section 5.7. The project's
simulator evaluates them in the twelve runs of the top's bench (``make
bench-occupancy``) and in each bad-input recipe (``make assertion-cases``), and the
sign-off's bench, built in Verilator, evaluates them in its runs as well. Inside a
generate loop a property compares registered copies of past values, not ``$past``,
``$stable`` or ``|=>``, because Verilator takes those from another iteration of the loop
(design review, row RL-13). Synthesis ignores the assertions and their copies, and the
tile's and the top's synthesized netlists are the same with and without them. A failed assertion fails the run with an error that
begins with ``unexpected message`` or ``lost root``. Each assertion is held off while the
tile's reset register is low or unknown. That register, like every register of the tile,
holds its power-up state from the first edge of the tile clock until the clock has run
with TRST set (section 8.3), so the testbench keeps the assertions off from time 0 and
from the start of each POWER write that starts the tile clock, and turns them on when a
POWER write releases TRST with the clock running. The phase below is the last command
that the tile took, and a barrier ends a phase only when no message is in flight.

The table below gives each assertion, the unit that holds it, the condition on which it
fails and the rule that it guards.

=================  =============  ==============================================  ========
Assertion          Unit           Fails when                                      Rule
=================  =============  ==============================================  ========
request_expected   link port      a request is not addressed to this tile         11
                                  from another one, or is neither RD nor LINK
read_expected      link port      an RD names a vertex of another tile, or        11
                                  arrives outside FIND, UNION, ADD and
                                  REFRESH
link_expected      link port      a LINK names a loser of another tile, or        11
                                  arrives outside UNION
response_expected  link port      a response is not addressed to this tile        11
                                  from another one, or is not PTR, LACK or ADD
add_expected       link port      an ADD names a root of another tile, or         8, 11
                                  arrives outside ADD
notice_expected    link port      a notice arrives outside UNION and ADD          11
add_on_root        merge arbiter  an ADD from the crossbar names a vertex         8
                                  that is not a root
pointer_expected   parent table   a PTR arrives while the engine waits for        11
                                  no read
answer_expected    parent table   a LACK arrives while the engine waits for       6, 11
                                  no answer to a link
lost_root          parent table   a vertex that is linked, or has lost its        1
                                  root flag, points to itself in a later
                                  cycle before LOAD
=================  =============  ==============================================  ========

lost_root is the check of rule 1 that the bench cannot make from the ports. A write-back
into the root that ended a walk, in the cycle in which a link is granted on it, would
leave the lost root pointing to itself. Each assertion fails, first and alone, on a broken
copy of the RTL (``make assertion-cases``, Decoder test cases, section 5). The proof of
the request buffer (section 5.6) leaves out the six assertions of the link port, because
its inputs are free there and the assertions hold only with the other tiles and the
crossbar in place.


6 Tile
======

6.1 Units
---------

The tile contains the units below, one module per file.

======================  ==========================================================
Module                  Function
======================  ==========================================================
ufd_vertex_array        Defects, weights and growth counters of the 146 edge slots,
                        full and newly-full edges, grow flags of the neighbours
ufd_parent_table        Parent pointers and the root-find engine with compression
ufd_merge_arbiter       Root size, parity, neutral flag and lowest id; link grant and
                        adds
ufd_boundary_list       Tags, touched flags, grow, neutral and lowest-vertex flags
ufd_peeler              Breadth-first search, peeling, corrected edges and reports
ufd_link_port           Command decode, phase sequencing, messages, credits, status
======================  ==========================================================

6.2 Timing
----------

Every tile output is driven by a flip-flop and every tile input is taken into a flip-flop
before any logic reads it. One pointer hop in the tile is a 64:1 read of a 9-bit pointer, a
root compare and the compression write-back select, in one cycle.

6.3 Reset
---------

The tile reset comes from the POWER register through a flip-flop in the top. It must last
at least 8 tile clock cycles with the tile clock running, which clears every pipeline and
credit counter of the tile. Consecutive POWER writes are at least 18 clk cycles apart
(two pclk cycles), so the power-up order in 8.3 always meets it. The tile clock gate
follows TCLK_EN alone while TRST is set and for 8 cycles after it is cleared, so the reset
always sees a running clock, and idle gating (8.5) starts only after that.

6.4 Commands and status
-----------------------

The commands and the status lines are given in the interface description, section 3.

6.5 Peeling over seams
----------------------

All tiles run BFS and PEEL levels together, and the neighbour buses carry the state of the
seam vertices between levels. In BFS the owner of a seam edge sends, for each seam vertex of
the neighbour, which of its seam edges is full and ends at a vertex of the previous level.
The neighbour sends back its vertices of the previous level. In PEEL a child sends the
parity of a seam tree edge to the other side, and the owner marks the edge corrected.

6.6 Neighbour buses
-------------------

The neighbour buses are defined bit by bit in the interface description, section 3.3.

7 Top
=====

7.1 Units
---------

The top contains the units below.

====================  ============================================================
Module                Function
====================  ============================================================
ufd_ingress           Syndrome input, round-index check, differencing, round buffer
ufd_window_ctrl       Window and step sequencing, barriers, command buses, carry
ufd_xbar              8-port registered crossbar, two classes, notice broadcast
ufd_collector         Report inputs, window number, 32-entry output buffer, trailer
ufd_apb_regs          APB slave on pclk, handshake into clk, control registers
ufd_tile_boundary     Clamps, clock gate, tile reset and bus registers of one tile
ufd_iso_clamp         AND clamp gates
ufd_clock_gate        Integrated clock gate cell
ufd_sync              Two-flop synchronizer
====================  ============================================================

The top's synthesized cells are listed below by unit, from the synthesis report of the
top on the 52% tile's views (run "Tile and top on the 52% tile outline"). The eight tiles
count as one cell each and are left out. The round buffer and the collector's output
buffer are split from their units by tracing the same netlist (``scripts/unit_cells.py``):
a logic cell counts with a buffer when it feeds only the buffer's registers or is fed only
by them and their read select.

==============================  ======  ==================================================
Unit                            Cells   Content
==============================  ======  ==================================================
Crossbar (ufd_xbar)             19,072  4,587 flip-flops
Collector output buffer         2,254   1,024 flip-flops of the 32-entry buffer
Collector, rest                 2,748   report inputs, window number, trailer
Tile boundaries (8)             3,828   1,561 clamp cells, 8 clock gates, tile reset and
                                        bus registers
Round buffer                    1,795   672 flip-flops of the two windows and the
                                        reference round
Ingress, rest                   841     input registers, index check, differencing
Window control                  2,483   632 flip-flops
APB registers                   681     181 flip-flops
Top level                       22      reset synchronizers, ties and inverters
Total                           33,724  against 34,000 planned
==============================  ======  ==================================================

Layout adds repair, hold, tree, scan and port buffers to these, 42,122 cells in all
outside the tiles. The additions are given by kind and region in the run "Top cells by
kind and region".

7.2 Formats
-----------

The syndrome, correction and trailer words and the register map are given in the interface
description, sections 2 and 5.

7.3 Round buffer
----------------

The round buffer holds two windows of four 84-bit defect rounds and the 84-bit reference
round, 756 bits. One half fills while the other waits for the window controller. The
controller loads a window into the tiles within 32 clk cycles of its last round when no
window is decoded, which frees its half, so input continues while a window is decoded. ``syn_ready`` is low when both halves are full.

8 Clocks, resets, power and modes
=================================

8.1 Clocks
----------

``clk`` is the 900 MHz decoder clock. ``pclk`` is the 100 MHz APB clock, asynchronous to
``clk``. Each tile receives ``clk`` through its own clock gate in the top, which also
closes while the tile is idle (8.5). In scan shift both run at 100 MHz, and every clock
gate is open. ``pclk`` may stop while no transfer is in progress, but runs through every
reset and the 4 pclk cycles after it.

8.2 Resets
----------

All resets are synchronous, because the ASAP7 scan flip-flops have no asynchronous reset.
``rst_n`` and ``presetn`` pass two-flop synchronizers in their own domains.

===========  ===========  =====================================================================
Reset        Min. length  What it clears
===========  ===========  =====================================================================
rst_n        40 clk       Every clk register of the top, the POWER register to array-off
                          (isolation on, tile reset on, tile clock off), the carry, the
                          difference reference and the round buffer. APB transfers that meet
                          it end with PSLVERR.
presetn      4 pclk       The pclk side of the APB slave. A write in progress when presetn
                          falls either completes in clk or is dropped, and one whose setup
                          edge comes at the third rising pclk edge of presetn or later is
                          dropped. PREADY is low from the fourth rising pclk edge of presetn
                          until the clk side's acknowledge is idle.
tile reset   8 tile clk   Every register of the tile (6.3).
===========  ===========  =====================================================================

A transfer whose access the clk side finished before ``rst_n`` fell may still end OKAY,
because its acknowledge crosses into pclk as the reset does. It ends at most 4 pclk cycles
after ``rst_n`` falls, and every later end of a transfer that meets the reset is PSLVERR.
The synchronized ``rst_n`` reaches each unit of the top through one flip-flop of that
unit's own, except in the APB block, which takes it directly. The 40 clk cycles of
``rst_n`` cover its synchronizer (2 cycles), that flip-flop and four pclk edges, so the
pclk side always sees the reset through its own synchronizer and ends the transfer in
progress before the clk side leaves reset. After its reset the clk side serves no request
until it has seen the request line low, so a request from before the reset is never
served late. The 4 pclk cycles of ``presetn`` cover its synchronizer and one cycle of
effect. No reset opens a clamp, so every clk reset must be followed by the power-up order.

8.3 Power
---------

The tiles sit on VDD_DEC, which the board regulator switches off. The top is on the
always-on VDD, and both rails run at 0.7 V with a shared VSS. Every tile output passes an
AND clamp in the top that holds it at 0 while the isolation enable is set (the POWER
register's ISO bit, gated off by ``scan_en``). The enable passes one flip-flop beside the
clamps of each tile, which resets to 1, so the clamps follow a POWER write one cycle late.
A POWER write is accepted only while decoding is off and the decoder is idle, so the
delay is never seen.

The power-down order is: clear CTRL.DECODE_EN, wait for STATUS.BUSY low, set ISO, set
TRST, clear TCLK_EN, and then the rail may fall. The power-up order is: the rail rises, set
TCLK_EN with ISO and TRST still set, clear TRST, clear ISO, write the weights and set
CTRL.DECODE_EN. Each step is one POWER write.

At the first edges of the tile clock after TCLK_EN is set, the tile's registers act on
whatever they powered up with, its reset and tile id registers among them, until the
reset has passed the tile's input flop. Nothing of it leaves the tile: ISO clamps every
tile output, and TRST holds the tile in reset from its second edge on, so its state is
the reset state when TRST is cleared.

8.4 Modes
---------

The levels are signed off in the modes below.

==========  =====  ========================  ==============================================
Mode        Level  Clocks                    Held by case analysis
==========  =====  ========================  ==============================================
func        top    clk 1.111 ns, pclk 10 ns  scan_en = 0
func        tile   clk 1.111 ns              scan_en = 0
shift       top    clk and pclk 10 ns        scan_en = 1
shift       tile   clk 10 ns                 scan_en = 1
array_off   top    clk 1.111 ns, pclk 10 ns  scan_en = 0, ISO = 1, TCLK_EN = 0
array_off   tile   clk 1.111 ns              scan_en = 0, rst_n = 0
==========  =====  ========================  ==============================================

8.5 Clock gating
----------------

At Release 1.1 the block drew 79.94 mW at the operating point, 99.4% of the peak
workload's 80.44 mW, because nearly all of it was clocked (run record Power by unit and
register bank, Release 1.1). A tile's 8.25 mW was 2.58 mW of clock tree and 5.66 mW of
flip-flops whose clock pins toggle in every cycle, against 0.01 mW of logic, while the
tile's ``sts_busy`` was high in 4.4% to 5.6% of the cycles. The top's own 13.95 mW was
4.50 mW of tree and 9.42 mW of flops, and it drew the same with the array off. Every
register bank of both levels changed in well under 1% of the cycles, except the window
controller's barrier counter. The clocks are therefore gated at two grains: each tile as
a whole while it has nothing to do, and the register banks that hold their value in most
cycles.

The gate of each tile in its boundary unit closes while the tile is fully on and has no
work. The tile is fully on while TCLK_EN is set, the isolation register is clear and the
tile reset register has been released for 8 cycles. It has work in a cycle in which any of
the following holds, and for 8 cycles after the last such cycle (the hold-off): a command
is on its bus or in its boundary register, the crossbar offers it a request, a response,
a notice or a credit return, the collector returns a report credit, a neighbour bus that
it reads is about to change, or its ``sts_busy`` is high. The 8 cycles cover the longest
register path from a tile input to its busy flag, as for the barrier (5.1). Every term is
known in the cycle before the tile's input registers take it, so the gate opens in time
and no cycle is lost or late. In every other POWER state the gate follows TCLK_EN alone,
so power-up, reset and weight reload clock the tile exactly as before (6.3, 8.3).

Two assertions in the top check the gate of every tile. They are evaluated like the
protocol assertions (5.8) and ignored by synthesis.

====================  =================================================================
Assertion             Fails when
====================  =================================================================
offer_while_stopped   the tile is fully on with its gate closed, and a command, message,
                      notice or credit is offered to it or a neighbour bus changes
clock_held_open       the tile is fully on and has had no work for 9 cycles (the
                      hold-off and one), and its gate is open
====================  =================================================================

The register banks below take integrated clock gates (ICGx1). The crossbar's input
buffers are gated in the RTL, one gate a buffer. The other banks are gated by synthesis,
which turns every enable shared by at least 16 register bits in the top, and 32 in the
tile, into a gate and keeps the multiplexer of smaller sets. Each gate opens during reset, since its enable includes the
reset of its registers, and its test enable is ``scan_en``, so shift clocks every flop.
The registers that load in every cycle, the one-cycle valid and credit registers among
them, stay on the free-running clock.

============================  =====  =====  ====================================  =========
Bank                          Level  Bits   Enable                                mW at 1.1
============================  =====  =====  ====================================  =========
Crossbar message buffers      top    3,072  a message arrives or the head leaves  5.02
Crossbar notice buffers       top    288    a notice arrives or is sent           0.55
Crossbar output stage         top    768    the output's grant                    1.26
Collector output buffer       top    1,093  push or pop, and the output word      1.61
Round buffer                  top    672    a round is written to its half        1.06
Ingress input and reference   top    214    a round is taken                      0.28
Window control                top    134    command arguments, cycle and window   about 0.2
                                            counters
Weights, growth counters      tile   1,160  WEIGHT write of the word, LOAD or     1.84
                                            GROW
Link port registers           tile   213    commands, messages and reports taken  about 0.34
Peeler and defect registers   tile   157    their own loads                       about 0.25
============================  =====  =====  ====================================  =========

The figures are those of the gated netlists. The power of a bank at Release 1.1 is its
flops' share of the record's bank table, or 1.58 uW a flop where the table groups the
registers otherwise. Synthesis gates 1,530 bits of the tile's
5,217 behind 53 gates. In the top 6,251 of the 8,864 flops of the clk domain sit behind
213 gates, the 24 of the crossbar's buffers and 189 that synthesis inferred, besides the
8 tile gates. The parent pointers, root sizes, tags and peeler levels of the tile keep
their multiplexers, since each vertex or root has an enable of its own of under 32
bits. From 16 bits 204 gates held 2,588 bits, but took so much multiplexer area out that
the tile, whose outline stands (9.1), routed at 50.7% against its 52%. Three banks stay on
the free clock. The window controller's ``load_rounds_q`` (336 bits) has no reset and loads
in every cycle, so a gate would leave it unknown from reset to the first LOAD, against
exit criterion 3. The APB registers run on pclk at 100 MHz (0.16 mW), and the tile
boundaries' command and neighbour registers (1.43 mW) sit beside the tile clock gates,
where a gated tree of 15 flops took up to 70 ps more insertion than its neighbours.

The tree cost of the gates is a deeper tile tree and a two-pass top tree (section 10).
The tile's insertion from its clock pin rose from 186 to 191 ps at Release 1.1 to 223.7
to 235.0 ps (flow report of the gated tile at SS).

9 Floorplan
===========

9.1 Tile
--------

The tile's outline is sized from its synthesized cell area, grown as layout grew it, so
that the routed tile lands at 52% utilization. The first pass grew the area by 12% for
scan and 20% for the tree and repair, and its routed tile held 3,999 um2 of cells and taps
(45.5%), 18% over the synthesized area. The outline is now derived from that measured
growth, as listed below (run "Tile and top on the 52% tile outline"). That outline is
frozen since, because chip integration places the tile by it. The clock gates of Release
1.2 (8.5) replaced hold multiplexers, and the synthesized area is now 3,257.7 um2, with the
gates inferred from 32 shared bits so that the routed tile still lands at 52% (run record
Clock gating of Release 1.2: trials, section 1).

==============================================  ==================
Figure                                          Value
==============================================  ==================
Synthesized cell area                           3,383.8 um2
Grown by 1.18, over 0.52                        7,679 um2 of core
Core, near-square, even rows, whole sites       87.804 x 87.480 um
Die, with the margins and the pin band          89.964 x 90.720 um
Die area (goal 8,180 um2)                       8,161.5 um2
Utilization after routing                       52.1%
Synthesized cell area, Release 1.2              3,257.7 um2
Utilization after routing, Release 1.2          51.96%
==============================================  ==================

Every signal pin stands on M5 along the north edge, which faces the spine in both rows,
grouped by interface from west to east in the order of the top's units. The west
neighbour bus is at the west end and the east neighbour bus at the east end, and clk is at
the middle of the edge. Routing uses M1 to M6.

9.2 Top
-------

The spine runs along the middle of the die, with the ingress and the APB block at the
west end, the crossbar and window controller at the centre and the collector at the east
end. Four tiles stand south of it at R0 and four north of it mirrored about the x axis, so
that every tile's pin edge faces the spine. The sizes are listed below, from the same run.

==============================================  ==================
Figure                                          Value
==============================================  ==================
Die                                             401.868 x 247.590 um
Die area (goal 99,800 um2)                      99,498 um2
Channels between tiles (limit 12 um)            9.83 to 10.26 um
Spine rows                                      100.98 to 146.61 um
Top routing layers                              M1 to M7
==============================================  ==================

The syndrome and APB pins are on the west edge, the correction pins on the east edge and
clk at the south-west corner. The channels hold only wires and straps.

10 Clocking
===========

``clk`` enters at the south-west corner. A placed trunk of BUFx16f buffers on M6 and M7
runs north to the spine and east along it to four taps. The half-spine nets one level
above the taps feed the eight tile clock gates, and each tap feeds the top's registers
and bank clock gates of its quarter of the spine. The tree of every gated net is built
first and the tap trees after them, so that each tap's tree balances the flops behind its
gates against its free registers. The taps' trees are built one at a time, and the two
middle taps, which hold the crossbar's gated buffers, come out 25 to 35 ps later than the
end taps, so trunk buffers then go ahead of each early tap until its mean arrival lies
within half a trunk stage (10 ps) of the latest tap as built. Balance buffers at the taps
then delay the top's registers by the tiles' own insertion, as the tile views give it, so
that both sides of every tile edge are clocked together. ``pclk`` has a tree of its own.
Inside the tile a tree of LVT buffers, rooted at one BUFx16f beside the clock pin at the
middle of the pin edge, is built through its clock gates to a skew of 20 ps.

The insertion from the corner to any flop must stay within 595 ps at SS, and the skew
across the hierarchy within 100 ps. Flat timing across the hierarchy measures both, and
its figures are listed below for Release 1.4 (run record Release 1.4 of Dunlin-UFD, section
1.1), with those of Release 1.2 in brackets.

===========================================  ===========================  ===========================
Figure                                       SS                           FF
===========================================  ===========================  ===========================
Insertion, clk port to any flop              421.5 to 536.9 ps            254.4 to 331.9 ps
                                             (424.3 to 541.6)             (253.0 to 330.5)
Skew across the hierarchy                    43.2 ps (47.8)               35.1 ps (35.2)
Tile, clk pin to its flops (flow's report)   210.5 to 221.9 ps
                                             (223.7 to 235.0)
===========================================  ===========================  ===========================

Hold is repaired at FF only at the endpoints that miss their margin, which is 7 ps in the
tile and 11 ps in the top. The top's inputs whose budgets count from clk's mean arrival
(the syndrome inputs, cor_ready and the clk scan inputs) are repaired against a minimum
input delay 7 ps below their budget's. Each margin is 5 ps plus the losses measured from
worst to worst on the routed layouts. Every endpoint loses up to 1.4 ps in the tile and
5.1 ps in the top from the global routes to the sign-off's extraction. Those inputs of
the top lose up to 6.8 ps more in flat timing, which counts their budget from the mean
arrival of all registers, the tiles' included, so that their reference register lies in
a tile and clocks earlier. Every level keeps at least 5 ps at FF in its own sign-off and
in flat timing (Release 1.4: +6.2 ps in the tile, +6.7 ps in the top, +6.2 ps flat).

11 Power grid
=============

The static drop limit of 3% of 0.7 V per rail, at 1.25 times the peak workload's power, is
shared as 0.5% in the tile and 2.5% in the top, because the top's grid carries each tile's
current from a few bumps while the tile's straps are short. At the measured workload these
are 0.4% and 2.0%. The grids are listed below.

=====================  ==================================================================
Grid                   Layers and sizes
=====================  ==================================================================
Tile                   M1 and M2 rails, M5 straps 0.12 um and M6 straps 0.288 um every
                       5.4 um, supply pins on M6
Top                    M7 straps 0.544 um every 5.4 um, M8 and M9 straps 2.0 um every
                       10 um, VDD straps 0.5 um on M9 under the spine's bumps
Bumps                  50 um pitch over the whole block, VDD over the spine, VDD_DEC and
                       VSS in a checkerboard over the tiles
=====================  ==================================================================

The top's straps were sized by a grid-only analysis before the first placement, with
15 mW on each tile and 10 mW in the spine. The spine's M5 and M6 straps stop 2.16 um short
of every tile, since a strap that ends at a tile's pin edge blocks the pins beneath it.
On the 401.9 um die the bumps stand in 8 columns: 8 VDD bumps over the spine and 16 each of
VDD_DEC and VSS over the tiles. The static drop on the layouts of Release 1.4 is listed
below at the power of the peak workload's own interval from the sign-off, and at 1.25
times that power from the project's own analysis (runs/release_1_4.rst).

===========  ====================  =================================  ===========
Rail         Sign-off, at the      1.25 times the peak, tile and      Limit at
             load (limit 2.0%)     top added                          1.25 times
===========  ====================  =================================  ===========
VDD          0.393%                0.220%                             3%
VDD_DEC      0.437%                0.443% (0.114% in the tile)        3%
VSS          0.607%                0.576% (0.120% in the tile)        3%
===========  ====================  =================================  ===========

The tile's own drop at the load is 0.168% against its 0.4%. The two analyses differ in
their model of the grid, so the sign-off's figure at the load can exceed the project's at
1.25 times it on VDD.

12 Throughput
=============

The block must accept one round every 900 cycles at a 0.5% physical error rate, which is
3,600 cycles for a window of four rounds. A lone defect in the middle of round 0 is four
edges from the upper time boundary and six from the nearest spatial boundary, which at
weight 8 takes about 32 steps. A step with no full edge takes one GROW and its barrier,
about 16 cycles, and a step with links about 120 cycles. With about 10 defects, five
linking steps, 300 cycles of peeling and 100 of load and report, a window takes about
1,500 cycles. The design aims at 1,800 cycles for the slowest window of the sustained run,
half the budget. The bench's sustained run (test=sustained) measures 132 cycles per
accepted round, and its slowest window takes 1,128 cycles (run record Release 1.4,
section 2).
