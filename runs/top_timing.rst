==============================================
Top level: setup closure at detailed placement
==============================================

1 Run
=====

The top was taken through synthesis, floorplan, tile placement, pins, power grid,
global placement and detailed placement (``make top-synth top-place`` with four
threads) at 48 vertex units per tile, once with the RTL as it stood and four times
after changes to the top's RTL. The tile's own views did not exist yet. The runs used a
stand-in abstract and slow view of the same kind as the first placement of the top,
made outside the repository, with the ports of the tile at 48 vertex units, whose east
and west neighbour buses are 28 bits wide where the stand-in of the first placement had
42.
Every tile input has 60 ps of setup and every output switches 80 to 115 ps after the
tile clock, so paths into and out of the tiles are estimates. The clocks are ideal and
no timing repair has run.

The figures are setup and hold at the slow corner on wires estimated from the
placement, as the flow reports them. The flow reads the constraints in its own mode,
with the functional clocks and scan_en left free.

2 Causes
========

With the RTL unchanged, 377 endpoints failed. The kinds of failing path are listed
below, with the worst path of each.

===========================  ================================  =========  ========
From                         To                                Endpoints  Slack ps
===========================  ================================  =========  ========
u_apb_regs.power_q[0]        u_xbar.idle_q                     278        -187.4
u_apb_regs.power_q[0]        u_collector.entry_q[1][1][10]     93         -182.6
u_ingress.load_half_q        u_boundary_2.cmd_data_q[17]       6          -85.7
===========================  ================================  =========  ========

The isolation enable left the APB block at the west end and passed the clamps of every
tile boundary before it reached the input buffers of the crossbar and the collector, in
one cycle. The half select of the round buffer chose the LOAD data of the east tiles
through the window controller, also in one cycle across the spine.

With those two starts taken out in an analysis of the same placement, no endpoint
failed, but the next paths were close. The crossbar's held-request flags reached its
input buffers through the arbitration and the pop in 5.1 ps of slack, the synchronized
reset reached the crossbar's output registers in 17.9 ps, the MAX_CYCLES clear from the
APB block reached the window controller in 25.2 ps, the window controller's state
reached the collector's output buffer level in 31.2 ps, and cor_ready reached the same
level in 88.0 ps. At 64 vertex units the first placement of the top had failed on the
collector and crossbar paths by 214.6 and 212.5 ps and on the reset by 26.8 ps.

3 Changes
=========

The changes to the RTL and the paths they address are listed below.

==================  ===================================================  ===============================
Unit                Change                                               Path
==================  ===================================================  ===============================
ufd_tile_boundary   Isolation enable registered beside the clamps,       POWER.ISO into the crossbar and
                    reset to isolated                                    collector
ufd_window_ctrl     Round buffer read into a register before the         Round buffer to LOAD data
                    command buses
ufd_collector       Output words staged in a register before the ring    Arbitration to the ring write
                    write, and the new level chosen by cor_ready last    and level
ufd_xbar            Grant registered, and the granted head leaves its    Arbitration to output data and
                    buffer in the next cycle                             input buffer shift
ufd_ingress,        The synchronized reset through a flop of the unit    Reset tree across the spine
ufd_window_ctrl,
ufd_xbar,
ufd_collector,
ufd_tile_boundary
ufd_window_ctrl     MAX_CYCLES clear registered on arrival               APB block to MAX_CYCLES
==================  ===================================================  ===============================

The clamps now follow a POWER write one cycle late. POWER is written only with the array
idle, because a POWER write while DECODE_EN or BUSY is set ends with PSLVERR (interface
description, section 6), and the flop resets to isolated, so no reset opens a clamp.
The array_off constraints hold each boundary's copy of the bit at 1 with POWER.ISO.

The round buffer register takes the half to be loaded in the cycle that issues LOAD,
and the command leaves with it in the next cycle as before, so LOAD takes no extra
cycle and the half is still freed at the edge at which the tile boundary takes the
command.

In the collector, a word passes the staging register in the cycle after its grant and
enters the ring in the next. The staged word counts among the 32 words of the output
buffer, so the buffer still holds 32 words in all, and corrections and the trailer reach
cor_valid one cycle later.

In the crossbar, the registered grant selects the output data in the next cycle, and
only then does the granted head leave its input buffer and return its credit.
Arbitration therefore looks at the entry that heads each buffer after that pop, so an
input can still send in every cycle. The output credit is taken at the grant, and a
message granted while its output's tile is in reset is dropped, as before. A crossbar
hop takes one cycle more than before. The granted head stays in its buffer through the
grant cycle, so the idle flag of the barrier has no new gap.

Every unit but the APB block takes the synchronized reset through a flop of its own, so
its reset tree starts inside it. The APB block, syn_ready and cor_valid keep the
synchronized reset itself, so the ports and the APB handshake act on a clk reset in the
same cycle as before, which the testbench expects from the fourth clk cycle of a reset.
The testbench also passed with those two flops on their unit's reset flop, but its
check of that cycle then rests on the order in which the simulator runs the processes
of one clock edge. The other units enter and leave reset one cycle later, still for the
full length of rst_n, so its minimum of 40 clk cycles (specification, section 8.2)
covers them. In the cycle in which syn_ready and cor_valid leave reset, DECODE_EN is
clear and the output buffer is empty, so neither port can take or offer a word from
before the reset.

4 Runs
======

The runs in order are listed below. Cells and area are the top's own cells after
detailed placement, without the tiles and taps, and flip-flops are counted in the
synthesized netlist.

====  ================================================  ========  ========  =========  ======  =========  ==========
Run   RTL                                               WNS ps    TNS ns    Endpoints  Cells   Area um2   Flip-flops
                                                                            failing
====  ================================================  ========  ========  =========  ======  =========  ==========
r0    unchanged                                         -187.4    -29.54    377        38,216  5,208.9    8,266
r1    first four rows of section 3, reset flop in       28.5      0         0          38,804  5,452.8    8,800
      every unit
r2    as r1, reset flop in the crossbar alone, and      -233.9    -29.88    365        39,780  5,447.0    8,789
      the MAX_CYCLES clear registered
r3    every change of section 3                         57.0      0         0          38,637  5,433.1    8,800
r4    r3 with comments reworded                         57.0      0         0          38,637  5,433.1    8,800
====  ================================================  ========  ========  =========  ======  =========  ==========

r1 met the clock, with the MAX_CYCLES clear as its worst path (28.5 ps), but its reset
flop in the APB block let the clk side complete a WEIGHT write one cycle into a clk
reset. The testbench's reset_clk run failed on that write, which ended OKAY, and the
RTL of r3 with a reset flop added to the APB block fails the same way. r2 therefore
kept the reset flop in the crossbar alone. Its synchronized reset then reached the west
end through a chain of buffers by way of the collector and four boundaries, and failed
by 233.9 ps at u_apb_regs.rdata_q[17], by 142.7 ps in the ingress and by 139.9 ps in
tile boundary 0. r3 moved every unit but the APB block onto its own reset flop, which leaves
the synchronized reset with few loads. r4 is the final RTL. Its netlist and placement
are the same as those of r3.

5 Results
=========

The summary of the final run's detailed placement reads as follows.

.. code-block:: text

   wns_ps       57.0
   tns_ps       0.0
   hold_wns_ps  1.4
   hold_tns_ps  0.0
   cells        38637
   area_um2     5433.1
   spine_um2    19559.4
   spine_pct    27.8

The figures before and after the changes are listed below for each stage. The slack of
synthesis is its own estimate of the layout.

================  =========================  =========================
Stage             Before (r0)                After (r4)
================  =========================  =========================
synthesis         0.1 ps, 33,039 cells,      0.7 ps, 33,630 cells,
                  4,782.2 um2                5,007.4 um2
global placement  -481.9 ps, -52.35 ns,      -183.4 ps, -0.64 ns,
                  overflow 0.091             overflow 0.095
detailed place.   -187.4 ps, -29.54 ns,      57.0 ps, 0 ns,
                  hold 0.8 ps                hold 1.4 ps
================  =========================  =========================

The worst path of each remaining kind within 100 ps of the clock is listed below.

===========================  ================================  ========
From                         To                                Slack ps
===========================  ================================  ========
u_xbar.grant_q[63]           u_xbar.credit_q[0][5][2]          57.0
u_boundary_4.iso_q           u_xbar.idle_q                     58.5
u_boundary_0.tile_rst_n_q    u_xbar.credit_q[0][4][1]          62.0
cor_ready                    u_collector.out_data_q[25]        63.8
u_window_ctrl.state_q[1]     u_collector.entry_q[4][3][7]      67.9
u_boundary_4.sts_q[0]        u_window_ctrl.step_q[10]          74.8
u_window_ctrl.windows_q[0]   u_window_ctrl.windows_q[31]       80.8
===========================  ================================  ========

The first is the crossbar's arbitration, from the registered grant through the next
head, the round-robin pick and the credit count. The busy flag of tile 4 reaches the
barrier's step counter across half the spine. The same placement read with the
constraints of the sign-off modes gives 57.0 ps in func, 25.1 ps in array_off and
482.7 ps in shift, with no failing endpoint. In array_off the path from tile 4's busy
flag is 49.7 ps slower than in func, in the delays of two OR gates of the barrier at the
same input slews, which were not traced further.

6 Testbench
===========

All ten runs of the top-level testbench passed on the final RTL in Verilator 5.046, and
again with seeds 1 to 3 and a random initial state (30 runs). The figures of the
sustained and peak runs are listed below against the RTL before the changes, with the
same testbench and cases.

==========================================  ======  =====
Figure                                      Before  After
==========================================  ======  =====
FIGURE round_interval_cycles                132     134
Round interval with the round buffer full   159.9   163.5
MAX_CYCLES after the sustained stream       1,120   1,141
MAX_CYCLES after the peak stream            711     756
==========================================  ======  =====

The slowest window stays far inside the 3,600 cycles of the budget. Verilator's lint
with all warnings gives the same warnings on the changed RTL as before.

7 Not checked
=============

Clock tree, routing, parasitic extraction, hold with a real tree, timing repair, flat
timing through the real tiles, the equivalence check, the four-state simulation and
every check of the sign-off command were not run. The sign-off command's early checks
were not run on these netlists. The figures through the tiles rest on the stand-in
views.
