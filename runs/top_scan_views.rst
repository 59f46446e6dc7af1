====================================================
Top level: scan chains and the placed tile's views
====================================================

1 Run
=====

The top was taken through synthesis, floorplan, tile placement, pins, power grid, scan
flop swap, global placement, scan stitching and detailed placement (``make top-synth
top-place`` with four threads), for the first time against the tile's own views instead
of a stand-in. The RTL of both levels was that of the commit that defines every read of
the tile's 42-entry arrays, not yet frozen. The tile was placed by its own flow (``make
tile-views``), which gives 27,716 cells, 128.3 ps of setup slack and an outline of
95.688 x 97.2 um.

The figures are setup and hold at the slow corner with 5% OCV and the specification's
uncertainty, on wires estimated from the placement, as the flow reports them. The flow
reads the constraints in its own mode, with the functional clocks and scan_en left free.
The clocks are ideal at both levels.

2 Tile views
============

The abstract is the placed tile's LEF, copied to the name that the top and the sign-off
read. The timing views are written by ``write_timing_model`` from the placed tile
database on placement parasitics, in the tile's func mode, one corner a run with that
corner's Liberty alone. The constraints are read without their ``set_driving_cell`` line,
because the model would count that driver into every arc and the top adds its own. The
placed tile has no clock tree, so every arc is measured from an ideal clock, and the
views are estimates. The clock pin carries the 2,344 fF of every register's clock pin,
which the tile's tree will replace with one buffer's input. The script stops when the
constraints hold no set_driving_cell line or the corner is unknown, and both were seen
to stop it.

The slow view against the stand-in of the earlier runs is compared below, at the
smallest slew and load of each table.

====================  =======================  ===============================
Figure                Stand-in                 Placed tile, slow view
====================  =======================  ===============================
Clock to output       80 to 115 ps             133 to 262 ps, median 180 ps
Input setup           60 ps                    64 to 284 ps, median 129 ps
Outline               97.2 x 97.2 um           95.688 x 97.2 um
====================  =======================  ===============================

The slowest output is scan_out[0] (262 ps) and the slowest input cmd_valid (284 ps). Both
stay within the tile's port budgets. The die shrinks with the outline from 430.8 to
424.8 um in width.

3 Scan
======

The top's 8,800 flops are swapped for their SDFH twins after the power grid and stitched
after global placement. Chains 32 to 34 take the clk registers, cut by height into three
bands of equal count, and chain 35 takes the pclk registers (the APB block's pclk side and
the presetn synchronizer). Each chain walks its flops from west to east in columns of
2.16 um, up one column and down the next, from its scan_in pin on the west edge to its
scan_out pin on the east edge. The pins of each clk chain lie in the same third of the
spine's height on both edges. No chain ends on the first stage of a synchronizer. The
RTL's tie cells on scan_out[35:32] are removed and the ports take the chains' last
outputs. The tile chains 0 to 31 stay as the RTL connects them.

The chains as stitched are listed below. Wire is the sum of the hops between flops by
Manhattan distance at global placement.

=====  =====  =====  =========  ===========  =========================================
Chain  Clock  Flops  Wire um    Longest hop  Last flop
=====  =====  =====  =========  ===========  =========================================
32     clk    2,901  4,747.8    12.3 um      u_collector.fifo_q[27][19]
33     clk    2,902  4,535.6    11.0 um      u_collector.fifo_q[24][19]
34     clk    2,902  4,627.2    27.8 um      u_collector.fifo_q[9][31]
35     pclk   95     265.2      17.3 um      u_apb_regs.prdata_q[17]
=====  =====  =====  =========  ===========  =========================================

Chain 35 leaves the APB block at the west end, so its last hop to scan_out[35] runs
402.5 um, which repair buffers. The SE pins are driven by a tree of 433 buffers in four
levels with at most 24 loads a buffer, rooted beside the scan_en pin. A trace of the
detailed placement's netlist from each scan_in port found each chain unbroken, with the
flop counts above, one clock each and no inverter added.

4 Causes
========

With scan and the real views and no other change, detailed placement failed at 196
endpoints. The kinds of failing path are listed below, with the worst of each.

===========================  ================================  ========
From                         To                                Slack ps
===========================  ================================  ========
u_window_ctrl.state_q[1]     u_window_ctrl.windows_q[21]       -229.3
u_collector.idle_q           u_apb_regs.ack_q                  -194.7
u_xbar.ntc_root_q[8]         u_tile_3/msg_in_ntc_root[8]       -159.3
===========================  ================================  ========

The first path leaves the window controller as trailer_request, passes the collector's
trailer_done gate at the east end and returns to the window counter, so it crosses half
the spine twice in one cycle. The second runs from the collector at the east end to the
APB block at the west end. The third is the notice broadcast from the crossbar to the
farthest tile, which now needs 165 ps of setup at the tile pin where the stand-in asked
60. All three were mostly wire, through chains of slew buffers (BUFx2 and BUFx3 at 60
to 140 ps a stage). Hold failed by up to 8.5 ps on the first flops of chains 32 to 34
and on syn_data[13], each fed from a port with no minimum delay beside its flop.

5 Changes
=========

The changes to the top's flow are listed below.

===============================  ==============================================================
Stage                            Change
===============================  ==============================================================
Pins                             The top's own scan pins placed by chain, the clk chains in
                                 thirds of the spine's height, chain 35 in the north half
Scan flop swap (new)             Every top flop made anew as its scan twin after the grid
Scan stitch (new)                Chains by clock and location, scan_en tree, a buffer on
                                 every signal port, and check_setup on the stitched design
Detailed placement               repair_timing for setup after repair_design, with logic and
                                 pins kept (-skip_pin_swap) and no register copies
Stage stamps                     The tile's slow view is an input of every layout stage
===============================  ==============================================================

The port buffers also give the chains' first flops and the syndrome inputs their hold
margin. The stitched design's check_setup lists only rst_n and presetn, which
set_max_delay bounds without an input delay, and scan_en, which the flow's mode leaves
free, with the pins that only they reach. Any other item stops the stage, which a removed
input delay on syn_valid was seen to do.

6 Runs
======

The runs in order are listed below. Cells and area are the top's own cells after
detailed placement, without the tiles and taps.

====  ================================================  ========  ========  =======  ======  =========
Run   Flow                                              WNS ps    TNS ns    Hold ps  Cells   Area um2
====  ================================================  ========  ========  =======  ======  =========
s0    scan, real views, repair_design only              -229.3    -8.64     -8.5     44,840  6,545.3
s1    s0 and repair_timing, logic rebuilt where it      173.2     0         -8.5     43,287  6,454.5
      helps
s2    s0 and repair_timing with logic and pins kept     122.9     0         -8.3     43,198  6,440.2
s3    s2 and a buffer on every signal port              133.1     0         16.3     43,397  6,454.0
====  ================================================  ========  ========  =======  ======  =========

s1 rebuilt 194 cones of logic for 50 ps more slack. s2 keeps the synthesized logic, which
the equivalence proof and the sign-off's RTL check pair more easily, and its slack is
ample, so the flow keeps it. s3 is the final run.

7 Results
=========

The summary of the final run's detailed placement reads as follows. The placed top is
shown in ``top_scan_views.png``.

.. code-block:: text

   wns_ps       133.1
   tns_ps       0.0
   hold_wns_ps  16.3
   hold_tns_ps  0.0
   cells        43397
   area_um2     6454.0
   spine_um2    19283.4
   spine_pct    33.5

The figures before and after are listed below for each stage. Before is the last run on
the stand-in views without scan. The slack of synthesis is its own estimate of the
layout.

================  =========================  =========================
Stage             Before                     After (s3)
================  =========================  =========================
synthesis         0.7 ps, 33,630 cells,      4.0 ps, 34,242 cells,
                  5,007.4 um2                5,000.7 um2
global placement  -183.4 ps, -0.64 ns,       -330.1 ps, -11.88 ns,
                  overflow 0.095             overflow 0.093
scan stitch       none                       -343.1 ps, -14.85 ns,
                                             42,789 cells
detailed place.   57.0 ps, 0 ns,             133.1 ps, 0 ns,
                  hold 1.4 ps                hold 16.3 ps
================  =========================  =========================

The worst path of each remaining kind within 200 ps of the clock is listed below.

===========================  ================================  ========
From                         To                                Slack ps
===========================  ================================  ========
u_window_ctrl.windows_q[0]   u_window_ctrl.windows_q[30]       133.1
cor_ready                    u_collector.out_data_q[25]        133.3
u_ingress.index_gaps_q[0]    u_ingress.index_gaps_q[31]        138.8
u_xbar.grant_q[115]          u_xbar.credit_q[1][1][2]          157.5
u_collector.idle_q           u_apb_regs.ack_q                  169.2
u_window_ctrl.state_q[1]     u_collector.push_word_q[5]        172.2
u_collector.fifo_level_q[1]  u_collector.push_word_q[9]        185.3
===========================  ================================  ========

The first and third are the carry chains of 32-bit counters. The paths from the tiles
meet by 257.7 ps (tile 3 into the crossbar) and those into them by 265.8 ps (the notice
root into tile 3). The same placement read with the constraints of the sign-off modes
gives 133.1 ps in func and array_off and 406.0 ps in shift, with hold at 16.3 ps in each,
and no failing endpoint.

The repair's own table ends with the enables of the eight tile clock gates failing by up
to 193 ps, where the timing report gives them 660 ps on the ideal clock. The clock net
from the clk port has no tree yet, and the cause of the difference was not traced.

8 Sign-off checks
=================

The sign-off command's checks that need no routing were run on the final run's DEF,
with the tile's placed views as its macro. The layout checks were pointed at the placed
design with ``-D layout=9_detail_place``. Their verdicts are listed below.

==========================================  ===================  =======
Checks                                      Input                Result
==========================================  ===================  =======
early: lock, placement, constrained,        placed DEF           PARTIAL
exceptions, sdc                                                  (all 5
                                                                 passed)
structure, crossings, placement, macros,    placed DEF           PARTIAL
grid                                                             (all 5
                                                                 passed)
==========================================  ===================  =======

The structure check passed where the first placement had failed on the tied scan
outputs. The early checks need a view at every corner, so the tile's flow writes the
typical and fast views too. The crossings check reported that it did not search shift
mode, and took the listed static scheme of the scan inputs without proof.

9 Not checked
=============

Clock trees at both levels, hold with a real tree, routing, parasitic extraction, flat
timing through the tiles, the equivalence check of the stitched top, a scan shift
simulation through the chains and every check of a full sign-off run were not run. The
figures through the tiles rest on views of a placed tile with an ideal clock. The bump
map and the grid-only IR figures were made on the 430.8 um die and were not renewed.
