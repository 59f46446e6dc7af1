=============================================
Power and IR at the peak workload's interval
=============================================

1 Runs
======

The runs below were made on the layouts that ``make top-handoff`` builds from commit
f96a679, whose RTL and layout scripts are those of Release 1.0. The peak runs used the
tree of commit 95df083, the operating-point runs that of d3020ea and the array-off run
that of cf98dd8. Each sign-off run was a power-only run with its own output folder, one
top run at a time, on a machine shared with other jobs.

======================================================================  ============================  =========
Command                                                                 Result                        Wall time
======================================================================  ============================  =========
``signoff run signoff/dunlin_tile.toml --only design,bench -j 4``       12 runs passed, 35.3 s        230 s
``signoff run signoff/dunlin_ufd.toml --only design,bench -j 4``        12 runs passed, 38.0 s        228 s
``signoff run signoff/dunlin_tile.toml --only power,ir -j 2``           8.402 mW, IR 0.232%           807 s
top peak run, ``--only power,ir -j 4`` (below)                          81.29 mW, IR 0.966% worst     866 s
``make checks-ir`` on the two peak runs                                 8 of 8 passed                 16 s
``signoff run signoff/dunlin_tile_operating.toml --only power -j 2``    8.352 mW                      939 s
``signoff run signoff/dunlin_ufd_operating.toml --only power -j 4``     80.79 mW                      634 s
``signoff run signoff/dunlin_ufd_array_off.toml --only power -j 4``     14.06 mW, 14.02 mW on VDD      617 s
``signoff run signoff/dunlin_tile.toml --only bench --record -j 2``     12 runs passed, 41.2 s        274 s
``signoff run signoff/dunlin_ufd.toml --only bench --record -j 2``      12 runs passed, 39.6 s        266 s
``signoff run signoff/dunlin_ufd.toml --only coverage,mutants -j 6``    26 of 30, 19 of 20            1,400 s
``signoff run signoff/dunlin_tile.toml --only coverage,mutants -j 6``   29 of 30, 16 of 20            607 s
======================================================================  ============================  =========

All sign-off runs ended SIGNOFF PARTIAL with every other check not run. The bench times
are the sum of the twelve runs' wall times, against the budget of 40 s. The two bench runs
with ``--record`` were made while a top power run used four cores, and the tile's passed
with the note that more than 40 s makes the gate simulation and mutant checks slow. They
wrote the bench's new figures to runs/signoff.csv. ``make top-handoff THREADS=8`` on the
copied build rebuilt nothing (29 s). With ``THREADS=4`` every stage ran again, because
each stage's stamp holds the thread count, so that attempt was stopped and the build
copied afresh.

Coverage and mutants were run again because the peak run changed. Line and branch
coverage stayed at 99.9% and 98.3% at the top and 99.7% and 97.5% at the tile, and the
caught mutants and their survivors (top 1, 12, 17, 19 and 92, tile 27, 102, 103, 105
and 111) are those of runs/bench_mutants.rst, section 4.

A first top run, pointed at the report of the tile's power-only run, took no power from
it. Its power check noted that the tile's power is only what Liberty and
``power.macro_mw`` state, and counted the tiles at 0 mW (14.07 mW in all). The top's peak
run was therefore made with the configuration below, which adds the tile's figure above
to ``signoff/dunlin_ufd.toml``, and ``make checks-ir`` read the two reports
(``IR_TILE_REPORT=build/so-pwr-tile/report.json IR_TOP_REPORT=build/so-pwr-top/report.json``).
The operating-point configuration of the top carries the tile's operating-point figure in
the same way. A whole ``make signoff`` takes the tile's power from the tile's own report.

.. code-block:: text

   # build/top_peak_tilepower.toml, run as
   # signoff run build/top_peak_tilepower.toml --only power,ir --out build/so-pwr-top -j 4
   include = ["signoff/dunlin_ufd.toml"]

   [power]
   macro_mw = { dunlin_tile = 8.4017 }

2 Cause
=======

Release 1.0 judged the static drop at the mean power of the whole peak_workload run.
About 11 us of its 17 us is the weight load, and each tile's ``sts_busy`` was high for
4.2% to 7.8% of the run's clk cycles, so the figure was the mean of a mostly idle run
and not the peak that the requirements define.

peak_1p0 now holds 8 windows of the 1% stream, each drawn so that every tile grows in
every growth step (steps 2 to 5) by the reference model, whose growing tiles per window
and step are written to ``growth.hex``. The run offers the rounds in every cycle, so the
windows decode back to back, and it prints the share of growing (tile, step) pairs and
the interval from the round that completes window 0 to the last trailer. The power
window of both levels is set on that interval.

.. code-block:: text

   FIGURE peak_start_ns 14189.676
   FIGURE peak_end_ns 18494.228
   FIGURE peak_growth_pct 100.0
   NOTE: peak stream: 8 windows, 32 growth steps, 256 of 256 (tile, step) pairs grow
   NOTE: MAX_CYCLES after the peak stream: 756

In the top's activity over the interval (4,304.6 ns, 3,871 clk cycles), the window
controller's busy flag, set from LOAD to the trailer, is high for 99.7% of the time. Each
tile's ``sts_busy`` is high for 29.4% to 45.2% (tile 0 the highest), because a tile drops
it at every barrier, for at least the 8 idle cycles that a barrier needs, after each of
the about 21 commands of a window. The step protocol itself therefore keeps the share of
busy cycles well below 100%.

3 Peak power and static drop
============================

The power and the drop before and after are listed below. Before is the whole run of
Release 1.0, after is the peak interval. The drop at the load is the sign-off's, with its
limits of 0.4% in the tile and 2.0% in the top, and the drop at 1.25 times the load is
the project's per-rail check, with tile and top added.

=============================  ===============================  ===============================
Figure                         Whole run (Release 1.0)          Peak interval
=============================  ===============================  ===============================
Tile power                     8.243 mW                         8.402 mW
Top power, tiles included      79.96 mW                         81.29 mW
Top's own power (VDD)          14.02 mW                         14.07 mW
Tile drop at the load          0.228%                           0.232% (VDD), 0.187% (VSS)
Top drop at the load           0.614% VDD, 0.685% VDD_DEC,      0.616% VDD, 0.699% VDD_DEC,
                               0.963% VSS                       0.966% VSS
Sum at 1.25 times, VDD         0.506%                           0.507%
Sum at 1.25 times, VDD_DEC     0.693% (tile 0.179%)             0.706% (tile 0.181%)
Sum at 1.25 times, VSS         1.066% (tile 0.187%)             1.079% (tile 0.190%)
=============================  ===============================  ===============================

Every rail passes with a wide margin, so the grid was not changed. The worst places at
the load are listed below from the sign-off's ir check.

.. code-block:: text

   tile  drop/VDD      0.232 % (at most 0.4), 1.62 mV at u_merge_arbiter.lowest[41][2]$_SDFFE_PP0P_ (88.101, 75.87)
   tile  drop/VSS      0.187 % (at most 0.4), 1.31 mV at clkbuf_4_9__f_clk (38.178, 27.54)
   top   drop/VDD      0.61557 % (at most 2), 4.31 mV at u_xbar._20507_ (101.925, 123.93)
   top   drop/VDD_DEC  0.69857 % (at most 2), 4.89 mV at u_tile_4 (51.03, 196.176)
   top   drop/VSS      0.96557 % (at most 2), 6.76 mV at u_collector.fifo_q[17][24]$_SDFFE_PP0P_ (399.951, 129.06)

The peak power lies only 1.9% above the whole run's mean, because nearly all of a tile's
power is clocked. Of the tile's 8.402 mW, 2.665 mW is the clock tree and 5.674 mW the
flip-flops, whose clock pins toggle in every cycle while the tile clock runs, and only
0.063 mW (0.013 mW before) the combinational logic. The weight load, which runs with the
tile clocks on, therefore drew almost as much as the decoding.

4 Operating point and array off
===============================

The operating point is the sustained run (sustained_0p5, the 0.5% stream) with one round
offered every 900 clk cycles (``+round_period_cycles=900``). Its interval runs from the
round that completes window 0 to the last round, 44 round periods of 900 cycles (11
window periods, 44,035.2 ns at the bench's 1.112 ns clk), so it holds the decoding of
11 windows with the idle time between them. The bench fails the run unless those rounds
are taken exactly 900 cycles apart. It was seen to fail with ``+round_period_cycles=50``,
faster than the decoder can take rounds:

.. code-block:: text

   BENCH FAIL: spaced stream: rounds 4 to 48 taken in 6041 clk cycles, not 44 periods of 50

The array-off interval of the power_cycle run starts after the power-down order and lasts
1,525.3 ns in the top's run, with the tile clocks stopped, the tiles in reset and
isolated, clk and pclk running and APB accesses to the registers. The top is judged in
the array_off mode. With VDD_DEC off the tiles draw nothing, and the configuration counts each at its
leakage with the rail on (0.005 mW), which is left out of the top's own figure.

The figures by rail are listed below.

=========  ============================  ============================  ==================
Rail       Peak workload                 Operating point               Array off
=========  ============================  ============================  ==================
VDD        14.07 mW                      13.97 mW                      14.02 mW
VDD_DEC    67.21 mW (8.402 a tile)       66.82 mW (8.352 a tile)       0 (rail off)
VSS        81.29 mW                      80.79 mW                      14.02 mW
=========  ============================  ============================  ==================

At the operating point a tile decodes for at most 1,141 of the 3,600 cycles of each
window period, and its power is still 99.4% of the peak for the reason of section 3.
The top's own power hardly changes either. With the array off it is 14.02 mW against
14.07 mW at the peak, because its clock tree (4.51 mW) and flip-flops (9.49 mW) are
clocked as during decoding, and its combinational logic draws only 0.014 mW. The clock
gates of the tiles stop only the tiles' clocks.

5 Not checked
=============

Activity comes from zero-delay simulation, so glitch power is left out. Only tile 0 was
simulated at the tile level, and every copy counts with its power. The operating point
and the array off have no IR analysis of their own, since the peak bounds both. Dynamic
drop was not analysed. The tile's power_mw in runs/signoff.csv was renewed by a tile run
with ``--only power --record`` (8.40171 mW, 628 s at ``-j 6``). The top's power-only run
cannot record its figure, since with the top's own configuration it counts the tiles at
0 mW (section 1), so the file keeps the top's 79.9645 mW of Release 1.0, 1.6% below the new
figure, until a whole run records it.
