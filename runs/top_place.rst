==================================================
Top level: first synthesis and detailed placement
==================================================

1 Run
=====

The RTL of the top, as it stood at the time of the run and not yet frozen, was
synthesized with the tiles as macros and taken through floorplan, tile placement, pins,
power grid, global placement and detailed placement (``make top-synth top-place
top-ir-grid top-image`` with four threads). The tile's own
abstract and timing views did not exist yet, so the run used a stand-in abstract of the
planned outline (97.2 x 97.2 um, signal pins on M5 along the north edge, VDD and VSS on
M6 every 5.4 um) and a stand-in slow view in which every tile input has 60 ps of setup
and every output switches 80 to 115 ps after the tile clock. Paths into and out of the
tiles are therefore estimates. The clocks are ideal and no timing repair has run: that
comes with the clock tree.

The wall times of the stages are listed below, in seconds.

==========  =========  ===========  ====  ====  ============  ============  ======
Synthesis   Floorplan  Tiles, rows  Pins  Grid  Global place  Detail place  IR run
==========  =========  ===========  ====  ====  ============  ============  ======
11          0          1            1     1     32            3             3
==========  =========  ===========  ====  ====  ============  ============  ======

2 Results
=========

The figures after each stage are listed below. Cells and area are the top's own cells,
without the tiles and taps. The slack is setup at the slow corner against ideal clocks,
on wires estimated from the placement; hold is at the same corner.

================  ======  =========  ========  =========  ========  ========
Stage             Cells   Area um2   WNS ps    TNS ns     Hold ps   Overflow
================  ======  =========  ========  =========  ========  ========
synthesis         34,736  5,117.4    7         0          -         -
global placement  34,707  5,110.2    -5,628.0  -18,890.5  1.3       0.098
detailed place.   37,534  5,337.5    -214.6    -305.5     1.3       -
================  ======  =========  ========  =========  ========  ========

Synthesis reported its own estimate of the layout, which met the clock by 7 ps; the cells
are 34,103 RVT and 633 LVT, with no SLVT, and 8,939 of them are flip-flops. Global
placement ends before any repair, so its slack reflects unbuffered nets of up to 254
loads. Repair then added 2,629 buffers and resized 1,722 cells, and legalization moved
no cell more than 1 um. The spine's rows are 27.3% full, and no slew, capacitance or
fan-out limit is broken.

The die is 430.8 x 260.6 um. The tiles stand at x = 6.048, 113.184, 220.320 and
327.456 um, which leaves channels of 9.936 um between them, with the south row at
y = 8.1 um (R0) and the north row at y = 155.25 um (MX). The spine rows run from 107.46
to 153.09 um. The grid-only IR drop on this floorplan is that of the record "Top level:
grid-only IR drop, strap sizing": 0.61% on VDD, 0.72% on VDD_DEC and 0.82% on VSS.

3 Worst paths
=============

Setup fails at 3,245 endpoints: 2,172 in the crossbar, 1,059 in the collector and 14 in
the APB block. The worst path of each kind is listed below.

=========================  ===============================  ========
From                       To                               Slack ps
=========================  ===============================  ========
u_window_ctrl.state_q[0]   u_collector.fifo_q[22][30]       -214.6
u_xbar.held_q[0][7][0]     u_xbar.out_data_q[349]           -212.5
u_sync_rst.sync_q          u_apb_regs.rdata_q[15]           -26.8
=========================  ===============================  ========

The two worst paths are logic depth more than wire. The window controller's state
reaches the collector's FIFO write enable through about 20 levels of the collector's
count and pointer logic, and the crossbar's held-request flags pass its arbitration to
the output data select. The third is the synchronized clk reset, which runs from its
synchronizer at the centre of the spine to the APB block at the west end through about
600 ps of buffers before it enters the read value's logic.
Timing repair after the clock tree may recover part of these; a register stage between
the window controller and the collector's write, one in the crossbar between its grant
and its output select, and a registered copy of the reset in each unit would recover
all of them.

An earlier run of the same scripts on an earlier state of the RTL, with fewer crossbar
paths failing, showed two more kinds: POWER.ISO, which leaves the APB block at the west
end and reaches the crossbar's notice buffers through the clamps of every boundary unit
in one cycle (-130 ps), and the round buffer's half select in the ingress, which chooses
the LOAD data of the north-east tile through the window controller (-99 ps).

The port paths and the tile paths meet: the syndrome inputs by 238 ps, the correction
outputs by 434 ps, and the paths out of the tiles by 294 ps against the stand-in view.

4 Sign-off checks
=================

The sign-off command's checks that need no routing were run on this run's netlist and
DEF, with the stand-in views named as the tile's macro. Their verdicts are listed below.

==========================================  ===================  ======
Checks                                      Input                Result
==========================================  ===================  ======
early: lock, constrained, exceptions, sdc   synthesized netlist  pass
early: taps, constrained, exceptions, sdc   placed DEF           pass
placement, size, grid, macros, crossings    placed DEF           pass
structure                                   placed DEF           fail
==========================================  ===================  ======

The early checks covered all three modes. The structure check fails on the ports of the
top's own scan chains, scan_out[35:32] being constant and scan_in[35:32] unread, because
the RTL ties them off until the scan step stitches the chains; that step is not part of
this flow yet.

5 Not checked
=============

Clock tree, routing, parasitic extraction, hold with a real tree, scan stitching of the
top's chains, flat timing through the real tiles and every check of a full sign-off run
were not run. The figures through the tiles rest on the stand-in view.
