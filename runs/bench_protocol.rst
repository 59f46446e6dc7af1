=========================================
Bench: protocol cases and queued requests
=========================================

1 Runs
======

The sign-off command's bench groups were run at both levels on the tree of commit 2cbef83,
three times each and each run into a folder of its own (``signoff run ... --only
design,bench``, ``--only bench,mutants`` and ``--only bench,coverage``). All six ended
SIGNOFF PARTIAL with both of their groups passed and every other group not run. The RTL
and the cases of the other runs are those of the twelve-run mutant check (Bench: mutants at
the tile and the top) and of the first whole sign-offs of the tile and the top. The
sign-off configurations have changed since then only in their limits and in the tile's
allowances for unread inputs, so the bench is the one difference for the figures below.

2 Cause and fix
===============

The tile's mutant 2 inverts the data written into a request-buffer entry of the link port
(rtl/ufd_link_port.sv:227). It survived because no run queued a second request at one
tile. A tile answers a read in the cycle after it arrives, so only the head entry was ever
written. The eight bench cases of the protocol models were also still laid out for the
six-round window of the first plan and were not in the bench. Both gaps stood among the
sign-off's open items.

The case generator now writes those eight cases into four-round windows and adds
queued_requests, and the new protocol run decodes all nine against the reference model
(Dunlin-UFD protocol models, section 8). In queued_requests seven tiles send a LINK to one
root of tile 0 in one union round while the engine of tile 0 links pairs of its own. A LINK
then waits one cycle at the head of the request input, and the next request is written
into entry 1. The index-gap checks moved into apb_conflicts, so the bench keeps the twelve
runs that the sign-off allows, and reset_apb gained a presetn pulse while a WEIGHT write
waits in clk.

The mutant's row in the mutant table and the failure of its protocol run read:

.. code-block:: text

   2,all,caught,test=protocol,"rtl/ufd_link_port.sv:227: the value after 'req_buffer[i] <= req_in_data;' inverted, in the logic of u_link_port.req_buffer"
   BENCH FAIL: protocol case queued_requests: case queued_requests stalled for 30000 clk cycles with 0 windows reported and 8 of 8 rounds taken (at 65734.212 ns, clk cycle 59113)

3 Results
=========

The mutant and coverage items of the reports read as below.

.. code-block:: text

   dunlin_tile  mutants   all       93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   dunlin_tile  mutants   control   75 % (at least 70), 15 of 20 caught (2 others proved equivalent)
   dunlin_ufd   mutants   all       86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   dunlin_ufd   mutants   control   90 % (at least 70), 18 of 20 caught (6 others proved equivalent)
   dunlin_tile  coverage  lines     99.716 % (at least 90), 702 of 704 covered
   dunlin_tile  coverage  branches  97.46 % (at least 90), 307 of 315 covered
   dunlin_ufd   coverage  lines     99.855 % (at least 90), 1379 of 1381 covered
   dunlin_ufd   coverage  branches  98.328 % (at least 90), 588 of 598 covered

The figures are compared below with those before the change. The mutant counts before
are those of the twelve-run mutant check, and the coverage before is that of the first
whole sign-offs (Tile: first whole sign-off run, Top: first whole sign-off run), which give
it to one decimal.

=====  ========================  ============  ==========================  =============
Level  Figure                    Before        After                       Bar
=====  ========================  ============  ==========================  =============
tile   mutants, all modules      27 of 30      28 of 30                    26 of 30
tile   mutants, control logic    15 of 20      15 of 20                    14 of 20
top    mutants, all modules      26 of 30      26 of 30                    26 of 30
top    mutants, control logic    18 of 20      18 of 20                    14 of 20
tile   line coverage             99.7%         99.72% (702 of 704)         90%
tile   branch coverage           97.5%         97.46% (307 of 315)         90%
top    line coverage             99.7%         99.86% (1,379 of 1,381)     90%
top    branch coverage           98.0%         98.33% (588 of 598)         90%
=====  ========================  ============  ==========================  =============

Mutant 2 is a mutant of the all-modules draw, so the tile's control figure does not move.
The tile's coverage is the same at the precision of its earlier record. The top gains
lines and branches, and these runs do not separate the share of the protocol run from
that of the new reset_apb step.

The run times are listed below. The bench time is the sign-off's figure for one pass of
the twelve runs, against the command's budget of 40 s, and the protocol run took 3.2 to
4.0 s of it in every run (63 us of simulated time).

=====  ======================  ==========  =================================  ============
Level  Groups                  Bench time  Group times                        Wall time
=====  ======================  ==========  =================================  ============
top    design, bench           25.1 s      design 14 s, bench 134 s           2 min 15 s
tile   design, bench           23.1 s      design 17 s, bench 142 s           not recorded
tile   bench, mutants          29.6 s      bench 144 s, mutants 425 s         7 min 7 s
top    bench, mutants          24.1 s      bench 123 s, mutants 939 s         15 min 41 s
tile   bench, coverage         26.2 s      bench 132 s, coverage 147 s        2 min 29 s
top    bench, coverage         29.2 s      bench 172 s, coverage 197 s        3 min 19 s
=====  ======================  ==========  =================================  ============

4 Survivors
===========

The mutants that survive are listed below as the reports name them, and each still needs
a better test. Bench: mutants at the tile and the top gives the reasons found for the
earlier survivors, and these runs did not study them again.

=====  ======  =======  ========================  =============================================
Level  Mutant  Draw     Source line in rtl/       Change
=====  ======  =======  ========================  =============================================
tile   10      all      ufd_merge_arbiter.sv:167  target_size[2] stuck at 1 in the size sum
tile   27      all      ufd_parent_table.sv:428   'job == JOB_UNION' stuck at 1 in edge_take
tile   97      control  ufd_merge_arbiter.sv:101  prefer_remote stuck at 1
tile   102     control  ufd_link_port.sv:152      peel_init stuck at 0 as the condition of
                                                  'bus_mode <= BUS_PEEL'
tile   103     control  ufd_parent_table.sv:173   reset_n stuck at 1 in the reset of parent
tile   105     control  ufd_peeler.sv:564         'report && scan[SCAN_DEPTH]' inverted in
                                                  report_slot
tile   111     control  ufd_parent_table.sv:173   reset_n stuck at 1 in the reset of parent
top    1       all      ufd_vertex_array.sv:188   weight[3] of edge 46 of tile 1 stuck at 0
top    12      all      ufd_tile_boundary.sv:147  isolate of the east neighbour-bus clamp of
                                                  boundary 6 stuck at 0
top    17      all      ufd_vertex_array.sv:251   reset_n of tile 6 stuck at 1 in the reset of
                                                  todo
top    19      all      ufd_peeler.sv:329         seam_bits[2] of round 1, column 0, row 4 of
                                                  tile 6 stuck at 0
top    91      control  ufd_parent_table.sv:474   '!loser_local' of tile 7 stuck at 1 in
                                                  link_request
top    92      control  ufd_xbar.sv:161           rst_n_q stuck at 1 in the reset of entry_q
=====  ======  =======  ========================  =============================================

The top's all-modules figure still sits on its bar, so one more survivor there would fail
the mutant check.

5 What was not reached
======================

No run fills a request buffer to its 4 entries, so the back-pressure of a full buffer is
not exercised. A build of the bench with a monitor on the request buffers, which is not
part of the repository, saw two requests in the buffer of tile 0 in both windows of
queued_requests and 12 cycles in which the crossbar held a request for tile 0 without a
credit (Dunlin-UFD top-level testbench, section 6). Eight variants of the case with other
pairs and pointer hops in tile 0 also stayed at two entries. The gap stands among the
sign-off's open items as bench-full-request-buffer. The queueing rests on the latency of
the engine and the crossbar, so the monitor figure must be taken again after a change of
either.

The coverage reports name the points below as never reached.

* Lines 412 and 413 of rtl/ufd_parent_table.sv, the default arm of the engine's state
  machine, at both levels.
* The walk and link states of the engine never wait for a request credit
  (rtl/ufd_parent_table.sv:339 and 394).
* The arms for an index beyond the tile's checks or edges in five array reads
  (rtl/ufd_boundary_list.sv:176, rtl/ufd_merge_arbiter.sv:115,
  rtl/ufd_parent_table.sv:145 and 194, rtl/ufd_vertex_array.sv:361).
* At the top, a wait of the APB handshake's clk side for the request to fall
  (rtl/ufd_apb_regs.sv:294) and the saturation of the window's cycle counter
  (rtl/ufd_window_ctrl.sv:311).

The bench sees only the ports, so which collision each protocol case reached is known only
from the monitor build. The RTL carries no assertion that a root which lost a link never
points to itself again (Dunlin-UFD protocol models, section 8.8). No gate-level, layout or
whole sign-off group was run here.
