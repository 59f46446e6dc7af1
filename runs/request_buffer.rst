=====================================
Request buffer occupancy and proof
=====================================

1 Runs
======

The runs below were made on the tree of commit cba29ed with the occupancy build, the
proof and its bad-input recipes added. The RTL, the bench and the cases are unchanged
from that commit.

=================================================================  =======================  =========
Command                                                            Result                   Wall time
=================================================================  =======================  =========
``make bench-occupancy``                                           12 runs passed           23 s
``make proof-request-buffer``                                      prove and cover PASS     40 s
``make proof-request-buffer-cases``                                both recipes failed      6 s
``signoff run signoff/dunlin_ufd.toml --only design,bench -j 4``   design and bench passed  169 s
``signoff run signoff/dunlin_tile.toml --only design,bench -j 4``  design and bench passed  156 s
=================================================================  =======================  =========

Both sign-off runs ended SIGNOFF PARTIAL with every other group not run.

The occupancy build runs in the project simulator (version in tools/README.rst) on one thread. The proof runs
in SymbiYosys with Yosys 0.69 (read_slang) and yices-smt2. The sign-off's bench does not
compile the monitor, so its figures are those of the release.

2 Cause
=======

No bench run filled a tile's 4-entry request buffer, and the maximum of 2 entries that the
documents quoted came from a monitor build that was not in the repository. The request
buffer is the shift register of entries in the link port (rtl/ufd_link_port.sv). Each
crossbar output holds 4 credits for the request input of its tile, spends one on a grant
and regains one in the cycle after the tile frees an entry. A credit goes round in six
cycles, and the tile's 4 response credits take as long, so reads alone never queue. A
request waits at the head only while the tile lacks a response credit or a notice credit,
or for one cycle when the merge arbiter takes a local link first. Every tile has at most
one request outstanding, so up to seven requests can be addressed to one tile.

3 Occupancy build
=================

``make bench-occupancy`` compiles the bench with tb/request_monitor.sv, which binds a
monitor into every link port and into the crossbar, and runs the twelve runs of the
design's bench list. Each monitor prints at the end of the run the most entries its
buffer held, the cycles with the buffer full, the cycles in which its head waited, and
for the crossbar the cycles in which a request for the tile waited without a credit.
scripts/occupancy_table.py gathers the lines, and the target fails on a run without
BENCH PASS, a missing monitor line or a request that met a full buffer. Its table reads
as below (build/occupancy/table.txt).

.. code-block:: text

   Run                    Max entries, tile 0-7   Credit hold, tile 0-7   Full    Longest Waits   Wall s
   -----------------------------------------------------------------------------------------------------
   test=sustained         1 1 1 0 1 1 1 1         0 0 0 0 0 0 0 0         0       0       0          1.6
   test=peak_workload     0 1 1 1 1 1 1 1         0 0 0 0 0 0 0 0         0       0       0          1.7
   test=directed          0 1 1 0 1 1 1 0         0 0 0 0 0 0 0 0         0       0       0          1.5
   test=reset_clk         0 1 1 0 0 1 0 0         0 0 0 0 0 0 0 0         0       0       0          1.6
   test=reset_apb         0 0 0 0 0 1 0 0         0 0 0 0 0 0 0 0         0       0       0          1.4
   test=reset_both        0 1 1 0 0 1 0 0         0 0 0 0 0 0 0 0         0       0       0          1.4
   test=power_cycle       0 1 1 1 1 1 1 1         0 0 0 0 0 0 0 102       0       0       0          2.1
   test=backpressure      0 1 1 1 1 1 1 1         0 0 0 0 0 2 6 0         0       0       0          1.3
   test=protocol          2 1 1 1 1 1 1 1         12 0 0 0 0 0 0 22       0       0       2          1.6
   test=apb_conflicts     0 0 1 0 0 1 1 0         0 0 0 0 0 0 0 0         0       0       0          1.1
   test=edge_slots        0 1 1 1 1 1 1 1         0 0 0 0 0 0 0 0         0       0       0          1.7
   test=random_weights    1 1 1 1 1 1 1 1         0 0 2 8 0 7 0 53        0       0       2          1.9
   -----------------------------------------------------------------------------------------------------
   most entries held over all runs: 2 of 4 (tiles 0 to 7: 2 1 1 1 1 1 1 1)
   occupancy: PASS, 12 runs

Full is the sum over the tiles of the cycles with a full buffer, Longest the longest such
stretch, and Waits the sum of the cycles in which a head waited. The protocol run gives
the figures that the documents quoted before, 2 entries in tile 0 and 12 cycles of
crossbar hold for tile 0. The head waits were 2 cycles of tile 0 in the protocol run and
one cycle each of tiles 2 and 5 in random_weights, all of them LINKs. A crossbar hold
without a buffer above one entry, as for tile 7 in power_cycle, is the credit loop at
full rate: 4 requests sent in 6 cycles leave 2 cycles without a credit.

A variant of queued_requests with seven pairs in round 0 of each south tile and four in
round 2 of each north tile (not kept) reached only 1 entry, because the links of the
other tiles' pairs came before the LINKs to tile 0 and spread them apart. No case that
fills a buffer in the whole design was found.

4 Proof
=======

formal/request_buffer.sby proves the link port alone, with formal/request_buffer_check.sv
bound into it. Every input of the port is free, the engine's, the arbiter's and the
status inputs included, so the proof covers every behaviour of the tile's own units. The
assumptions are the crossbar's side of the credit protocol. The crossbar starts with 4
request credits for the tile, sends a request only while it holds one and regains one for
each returned credit, it returns a response credit only for a response that the tile sent,
the tile id is fixed, and reset is asserted in the first cycle only. Under these the
assertions below hold by k-induction at depth 12, so in every cycle from reset on.

=====================  ============================================================
Assertion              Statement
=====================  ============================================================
within_depth           The buffer holds at most 4 requests
no_overflow            No request arrives while the buffer is full and no entry
                       leaves
credits_conserved      Buffer, port register, crossbar credits and returning credit
                       add up to 4
queue_length,          A shadow queue of the requests taken equals the buffer
entries_kept
pop_of_entry           Only a held request leaves
answer_leaves,         Each request leaves with an answer on the response output,
answer_not_add         never with an ADD
answer_to_requester,   The answer goes to the requesting tile from this tile, in
answer_from_tile       arrival order
answer_lack,           A LINK gets LACK, a read gets PTR with the vertex it named
answer_pointer,
answer_vertex
=====================  ============================================================

The cover reached the buffer full for 3 cycles behind a waiting head at step 9 and the
buffer empty again after that at step 12. The tool's summary lines read as below.

.. code-block:: text

   [request_buffer_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   [request_buffer_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   [request_buffer_prove] summary: successful proof by k-induction.
   [request_buffer_prove] DONE (PASS, rc=0)
   [request_buffer_cover] summary:   reached cover statement ufd_link_port.\u_request_buffer_check.held_full at request_buffer_check.sv:210.7-210.46 step 9
   [request_buffer_cover] summary:   reached cover statement ufd_link_port.\u_request_buffer_check.drained at request_buffer_check.sv:211.7-211.52 step 12
   [request_buffer_cover] DONE (PASS, rc=0)

The target passes only on DONE (PASS, rc=0), so a failed or undecided proof fails it. The
two recipes of tests/cases edit a copy of the link port, and the proof failed on each as
below.

====================================  ======================================  =================
Recipe                                Edit                                    Failed assertion
====================================  ======================================  =================
proof_request_buffer_early_credit     credit returned when a request          credits_conserved,
                                      arrives, not when it leaves             step 3
proof_request_buffer_stuck_shift      entries not shifted on a pop            entries_kept,
                                      (answers out of order)                  step 5
====================================  ======================================  =================

5 Before and after
==================

The figures are compared below.

==========================================  =========================  ==========================
Figure                                      Before                     After
==========================================  =========================  ==========================
Most entries held, any run                  2, build outside the       2, make bench-occupancy,
                                            repository                 protocol run
Crossbar hold for tile 0, protocol run      12 cycles, outside build   12 cycles
Full buffer                                 never reached              proved never above 4 over
                                                                       the port's inputs, reached
                                                                       and drained in the cover
signoff/pending                             bench-full-request-buffer  empty
==========================================  =========================  ==========================

6 What was not run or not shown
===============================

* No run of the whole design fills a buffer. The proof covers the link port under the
  credit protocol, and does not show whether eight tiles and the crossbar can reach 4
  entries. The crossbar's own keeping of the credit protocol rests on its RTL and on the
  twelve runs, in which no request met a full buffer, and is not proved.
* The proof assumes one reset at the start. A tile reset in mid-traffic, which returns
  the crossbar's credits for the tile to 4 together with the tile's own, is not in it.
* The monitor's check for a request that meets a full buffer was not seen failing. Two
  broken copies of the link port (credit returned on arrival, and that together with a
  LINK that never leaves) were run in the protocol, random_weights and peak_workload
  runs, and no buffer passed 2 entries, because each tile has only one request
  outstanding. The first copy passed the bench.
* The outcomes of the protocol cases that the monitor does not watch, the order of the
  links on one root and the reads between two tiles, still come from the earlier build
  outside the repository (Dunlin-UFD top-level testbench, section 6).
* The occupancy build and the proof are not in CI.
