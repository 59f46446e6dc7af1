==============================
Top cells by kind and region
==============================

1 Runs
======

``make top-cell-report`` (flow/top/cell_report.tcl) counted the top's own cells, outside
the tiles and without fill, decaps and taps, by kind at four stages and by region. It ran
on copies of the first-pass top (commit b56c50d, runs/top_signoff.rst) and on the top
rebuilt on the 52% tile (commit 51bc3ea, runs/layout_52.rst). The added cells were traced
from driver to sinks, and the hold buffers from their paths at FF, on the first-pass
copies. Layout experiments ran from a copy of the first-pass ``6_scan_swap`` through global
route on 4 threads. None of them reached detailed routing or sign-off.

2 Cells by kind
===============

The cells of both tops by kind are listed below (13_finish).

=================  ===========  ===========  ======================================
Kind               First pass   52% tile     Named by
=================  ===========  ===========  ======================================
From synthesis     34,219       33,702       unit path or synthesis's own names
Timing repair      6,109        6,699        rebuffer, load_slew, max_length, ...
Hold buffers       547          566          hold
Clock tree         402          411          trunk, half-spine, taps, clkbuf, gates
Scan               232          178          scan_en_buffer
Tie cells          312          312          cell type
Port buffers       254          254          input, output
Total              42,075       42,122
=================  ===========  ===========  ======================================

Timing-driven global placement keeps its repair buffers: 8,021 at 7_global_place on the
first pass (9,318 by 9_detail_place on the 52% tile), of which the repair after the tree
removes about a third. Every cell stands in the spine; the channels and the die edges hold
none, and every boundary cell stands within its own tile's column.

3 Where the added cells come from
=================================

The repair buffers of the first pass, traced from each net's driver to its sinks, are
listed below.

=============================================  =====  =======  ===============
Driver to sinks                                Nets   Buffers  Median distance
=============================================  =====  =======  ===============
Crossbar to crossbar (head and grant, ~20)     1,325  1,863    47 um
Crossbar output register to tile pins          572    877      125 um
Boundary clamp to crossbar input buffers       393    701      184 um
Round buffer to window controller              337    445      159 um
Window controller to and from APB registers    139    284      190 um
=============================================  =====  =======  ===============

971 nets of 150 um or more carry 2,042 of the buffers. These are the stage wires of about
190 um that the plan gives each cross-tile message stage, longer than one cell drives
within the slew limits, and the rest is fanout buffering inside the crossbar. They are
electrical, not for setup: the round buffer to the window controller has +455 ps at SS and
the tile inputs to the crossbar +198 ps.

The hold buffers at FF come mostly from the syndrome input, whose budget counts from the
mean clock arrival while its port registers sit on the latest tap.

=============================================  ============
Path                                           Hold buffers
=============================================  ============
syn_data and syn_valid to ingress registers    334
Scan hops across clock taps                    124
APB ports                                      22
Tile pins to boundary registers                21
Scan and correction ports                      30
Register to register                           16
=============================================  ============

On ``syn_data[10]`` the input counts from 262.5 ps (early) and its capture register's
clock arrives at 297.9 ps (late), about 28 ps of it from the 5% derate on 280 ps of clock
path and 8 ps real skew. With 8 ps of uncertainty, 6.9 ps of hold time and the 10 ps
margin, each port needs 3 to 4 buffers.

4 Experiments
=============

The experiments below are judged at global route, against a baseline that reproduced the
first pass's counts exactly.

===============================================  ======  ========  =======  ========  =========
Run                                              Cells   Setup SS  Hold FF  Top skew  Insertion
===============================================  ======  ========  =======  ========  =========
Baseline                                         42,075  +78.2 ps  +10.0    24.4 ps   535 ps
Placement keeps no repair buffers                41,448  +91.5 ps  +10.7    57.8 ps   578 ps
Same, APB beside the window controller           41,370  +16.8 ps
Same, scan_en tree held fixed                    41,365  +94.0 ps           45.3 ps   563 ps
===============================================  ======  ========  =======  ========  =========

Keeping no placement repair saved 627 cells (1.5%) but doubled the top's skew and brought
the insertion within 17 ps of the 595 ps limit, and moving the APB block toward the window
controller cost 75 ps of setup. Moving the round buffer's cells to the centre by name
stranded its port-side logic and added cells. None of these was taken.

5 Outcome
=========

No floorplan cause was found for the growth: boundary registers stand beside their tile
pins and the units in their data flow's order. The 16% of repair buffers belong to the
plan's stage wires and the crossbar's fanout, and the hold buffers to the syndrome port's
budget against the derated clock path. Not tried: feeding the tile clock gates from an
earlier trunk level so that the top's taps need no balance buffers (about 48 ps less
insertion at FF for the top's registers, which would shorten the derated clock path of
every port register), and stitching the chains by clock tap to save most of the 124
scan-hop hold buffers.
