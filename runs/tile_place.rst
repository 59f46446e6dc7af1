=====================================
Tile: first floorplan and placement
=====================================

1 Run
=====

The tile at 48 vertex units (commit 3d633ab) was synthesized and placed through detailed
placement with ``make tile-place`` in ``build/tile``, on 8 threads. Synthesis used the
slow corner of the LVT, RVT and SLVT cells with the register policy that keeps every
register. The floorplan, grid, scan swap, timing-driven global placement, scan stitch by
location and detailed placement followed, one script a stage.

Timing is the func mode at the slow corner (SS, 0.63 V, 100 C), with 33 ps of setup and
8 ps of hold uncertainty and 5% early and late derates on cells and nets, on wires
estimated from the placement. The clock is ideal, because no tree is built yet, so the
hold figures say little. Congestion comes from a trial global route on M2 to M6 after
detailed placement, whose routes are not kept.

2 Results
=========

The figures of the run are listed below.

============================  ==========================================
Figure                        Value
============================  ==========================================
Synthesized cells             24,299 (5,217 registers)
SLVT share                    1.6% synthesized, 0.6% placed
Synthesized area              3,367.8 um2
Core, die                     93.312 x 93.420 um, 95.472 x 96.660 um
Placed use                    45.2% (cells, taps and buffers over core)
Routed use, projected         54.2% (placed use times 1.20)
Setup WNS, TNS                +141.5 ps, 0 ps
Hold WNS (ideal clock)        +30.1 ps
Placement overflow            0.099
Trial route use, overflow     20.1%, 0
Placed cells                  27,571, of which 1,388 taps
Scan                          4 chains of 1,304 and 1,305 flops, 238
                              buffers on scan_en in 3 levels
Wall time, synthesis to       17 s, and 7 s for the equivalence proof
detailed placement
============================  ==========================================

The core is the synthesized area times 1.12 for scan and 1.20 for the tree, repair and
hold buffers over 52%, 8,704 um2, laid out near-square in whole sites and an even number
of rows. The scan swap grew the cell area by 11.3% (SDFH for DFFHQN), as the sizing
assumed, and the port buffers, the scan_en tree and placement's own repair by 3.9% more,
which the sizing did not count before the tree. The placed use is so 1.9 points over the
43.3% goal, and the routed use comes to 54.2% if the tree and hold repair add their 20%.

The 495 signal pins stand on M5 along the north edge, 3 tracks (0.144 um) apart, with clk
at the middle. The floorplan check passed all 23 items, and the equivalence check proved
the stitched and placed netlist equal to the RTL with scan_en held at 0.

3 Worst paths
=============

The worst setup path between each pair of units, from ``7_detail_place.units.rpt``:

.. code-block:: text

   u_link_port -> tile                     141.5 ps  u_link_port.sts_odd -> sts_odd
   u_merge_arbiter -> u_merge_arbiter      155.6 ps  add_select[22] -> lowest[25][4]
   u_vertex_array -> u_vertex_array        187.9 ps  todo[3] -> list_index[3]
   u_parent_table -> u_link_port           188.6 ps  state[3] -> ntc_credits[2]
   u_parent_table -> u_parent_table        203.3 ps  state[3] -> parent[37][1]
   u_link_port -> u_peeler                 232.1 ps  command_op[2] -> accumulator[34]

The worst path is the sts_odd output, 381 ps of the 522 ps that its 50% budget leaves,
most of it a 231 ps slew at the weak SDFHx1 output into the wire to the pin. The
pointer hop of the parent table (``state`` to ``parent``) has 203 ps to spare.

4 Placement density
===================

Global placement aims at a density just over the placed use. Three margins over the
placed use were tried, each in its own folder and otherwise alike. The table gives the
setup WNS after detailed placement and the trial route use.

==========  ==================  ==================  ===============
Margin      WNS at 48 units     WNS at 64 units     Route use at 48
==========  ==================  ==================  ===============
0.03        +141.5 ps           +6.9 ps             20.1%
0.10        +79.4 ps            +19.7 ps            19.7%
0.20        -5.3 ps             +22.2 ps            17.4%
==========  ==================  ==================  ===============

At 0.10 and 0.20 the cells gathered into clusters and left corners of the core empty,
and at 48 units the setup slack fell with the margin. The flow takes 0.03, which spreads
the cells and the growth nets evenly. The 64-unit runs were made on the RTL before the
sizing set 48 units (38,118 cells, die 117.234 x 118.800 um) and are shown for the
trend only.

5 Not run
=========

No clock tree, hold repair, routing, DRC, extraction or IR analysis has been run, so the
slack above has no clock skew or latency and no extracted wire in it. Only one seed of
global placement was tried.

The placed tile is shown in ``tile_place.png``.
