===============================
Release 1.3 of Dunlin-UFD
===============================

1 Runs
======

Release 1.3 holds the clock nets above the leaves to their level's clock layers on the
global routes and repairs hold and setup only where they are missed, with the same RTL,
function, limits and outline as Release 1.2. Its commit is 36e2eb0, which adds the
figures of the whole runs to runs/signoff.csv to commit a456c4a. A clean clone of
a456c4a, with an empty build folder and an empty home folder, was built and signed off with
``make signoff SIGNOFF_WHOLE_JOBS=12 SIGNOFF_WHOLE_FLAGS=--record`` on the build machine of
15 cores. The clone was then moved to 36e2eb0, which changes no input of any stage (the
later commits change documents, signoff/pending and the run table), and ``make handoff``
and ``make release SIGNOFF_WHOLE_JOBS=12`` ran there. The layout flows ran at their
default of 8 threads. During its first 40 minutes the change rehearsals of section 3.5
ran beside it in the project's build.

=====================================  ============  ==========================================
Step, clean checkout                   Wall time     Result
=====================================  ============  ==========================================
``make signoff``, in all               2 h 4 min     5 of 5 steps passed
Both hand-offs, tile and top flows     6 min 20 s    synthesis to GDS and views at both levels
Whole sign-off of the tile             23 min 45 s   SIGNOFF PASS, 27 checks passed
Tile at the operating point            10 min 26 s   placement, power and goals passed,
                                                     0.945 mW
Whole sign-off of the top              39 min 25 s   SIGNOFF OPEN, 28 checks passed, mutants
                                                     open (section 5)
Top at the operating point             10 min 4 s    placement, bench, power and goals passed,
                                                     13.01 mW
``make checks``                        34 min 1 s    14 of 14 passed
``make handoff``, at 36e2eb0           1 min 48 s    31 files with their manifest, sign-off
                                                     PASS at the tile and OPEN at the top;
                                                     the views check passed in every mode
                                                     and corner
``make release``, at 36e2eb0           1 h 10 min    the tile passed (SIGNOFF PASS, 28 checks,
                                                     23 min 47 s); the top failed on its
                                                     mutants alone (29 checks passed, 46 min
                                                     47 s)
=====================================  ============  ==========================================

The verdict lines of the whole and release runs were::

    SIGNOFF PASS dunlin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
        levels, faults, record
    SIGNOFF OPEN dunlin_ufd (not signed off): 28 passed; open: mutants; not applicable:
        frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dunlin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
        levels, faults
    FAIL  mutants      1 of 2 items passed, 2786 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF FAIL dunlin_ufd (not signed off): 29 passed; failed: mutants; not applicable:
        frozen, antenna, rebuilt, faults

The release runs' record checks found every figure within its bar of runs/signoff.csv
(20 and 21 items).

The final DEF and GDS of both levels have the same sha256 in the clean checkout's build
and in the project's build at 1f56612 to a456c4a (tile DEF deda57d372d1, GDS b66f82b6e8cf;
top DEF a3de93a12594, GDS 883a1a347c40), so the pictures and the change rehearsals made
there apply to the release layouts. runs/release_1_3_top.png (``make top-image-final``)
and runs/release_1_3_tile.png (``make tile-image TILE_PLACED=build/tile/11_finish``) were
drawn from the project's build.

1.1 Figures
-----------

The main figures are listed below, with those of Release 1.2 in brackets, from the clean
checkout's runs.

=========================================  ============================  ============================
Figure                                     Tile                          Top
=========================================  ============================  ============================
Setup at SS, func                          +205.6 ps (+185.5)            +71.5 ps (+65.2)
Hold at FF                                 +5.7 ps (+13.9)               +10.8 ps (+7.9)
Hold at FF in flat timing                  +5.7 ps (+13.9)               +10.7 ps (+7.9)
Port skew at SS                            6.4 ps (6.3)                  23.5 ps (19.2)
Synthesized cells                          23,086 (23,086)               32,834 (32,902)
Placed cells, spares                       25,804 (26,724), 272          45,676 (48,659), 456
Cell area                                  3,886.7 um2 (3,953.1)         6,784.2 um2 (7,098.5)
Power at the peak workload                 5.676 mW (5.677)              51.16 mW (51.15)
Power at the operating point, goal         0.945 mW (0.945), 4.1 mW      13.01 mW (12.97), 40.0 mW
Coverage, lines and branches, top          -                             99.9% and 98.5%
Mutants, all and control                   -                             83.3% and 95% (83.3%, 95%)
=========================================  ============================  ============================

Flat timing (``make flat-timing`` in make checks, both levels from their sign-off
parasitics) passed all six sessions: setup +71.4 ps at SS and hold +5.7 ps at FF (Release
1.2: +65.2 and +7.9 ps), insertion from the clk port 429.9 to 556.9 ps against 595 ps, and
skew across the hierarchy 55.6 ps against 100 ps (431.6 to 550.3 ps and 48.2 ps). The
static drop at 1.25 times the peak, tile and top added, is 0.213% on VDD, 0.478% on VDD_DEC
and 0.600% on VSS against 3% (0.213%, 0.479%, 0.594%), with 0.124% and 0.130% inside the
tile against 0.5%. The tile's release run gave 99.7% of lines and 97.7% of branches, 96.7% of all mutants and
80% of the controls, 51.09% utilization after routing (51.96%) and 0.184% of static drop
at the load (0.175%).

2 Clock layers at global route
==============================

At Release 1.2 the router gave ``set_routing_layers -clock`` only to clock nets that reach
no register, and it takes a clock gate's clock pin for a register's. The nets that feed
the gates and no register (the spine halves, the tap roots of the crossbar's gates and 25
nets in the tile) therefore took the signal layers on the global routes, down to M3 for
the top's spine halves, while detailed routing put them on M6 and M7 (run record Clock
gating of Release 1.2: trials, section 4). The global-route stage of each level now holds
every clock net that reaches no register to that level's clock layers by
``hold_clock_layers`` (tools/README.rst, section 7): M6 and M7 at the top and M4 to M6 in
the tile. The top also holds its leaf nets to M4 to M7, since the tree prices them on M5.

The wire of those nets by layer, from ``scripts/clock_net_layers.py`` on each level's
guides and routed DEF, is given below in um. The top's nets differ in number between the
releases because the tree was built again on a new netlist.

==========================================  =======  =======  =======  =======  =======  =======
Nets that reach no register                 M2       M3       M4       M5       M6       M7
==========================================  =======  =======  =======  =======  =======  =======
Top 1.2, 106 that feed gates, guides        164.2    399.6    307.8    266.2    355.7    46.2
Top 1.2, 106 that feed gates, routes        55.1     149.1    212.6    173.1    551.4    357.1
Top 1.3, 79 that feed gates, guides         0.6      4.0      0.0      2.8      832.8    810.0
Top 1.3, 79 that feed gates, routes         3.6      6.8      3.9      12.1     840.4    788.2
Top 1.2, all 629, guides                    175.0    418.4    314.1    281.0    8142.4   2769.6
Top 1.3, all 597, guides                    9.1      27.4     87.8     12.5     8726.7   3292.9
Tile 1.2, 25 that feed gates, guides        16.0     75.2     157.9    155.6    99.2     -
Tile 1.2, 25 that feed gates, routes        6.3      60.9     144.5    169.6    120.1    -
Tile 1.3, 25 that feed gates, guides        0.0      0.0      122.0    228.6    152.8    -
Tile 1.3, 25 that feed gates, routes        1.0      1.2      77.6     231.1    193.9    -
==========================================  =======  =======  =======  =======  =======  =======

The registers' clock arrivals on each estimate are listed below, as the flows report them
(the top at SS and FF on the global routes and after detailed routing; the tile at SS on
the global routes and both corners on the sign-off's extraction). The top's global-route
spread now stays within 5.8 ps of the detailed one at SS (11.5 ps at Release 1.2). Its
spread after detailed routing is 4.5 ps larger than at Release 1.2, from a tree built on
the new netlist; at the tree stage it was 36.2 ps at SS.

=======================================  ===========================  ===========================
Arrivals, min to max (spread), ps        Release 1.2                  Release 1.3
=======================================  ===========================  ===========================
Top, global routes, SS                   538.4 to 597.7 (59.3)        527.2 to 585.3 (58.1)
Top, global routes, FF                   324.7 to 376.8 (52.1)        314.0 to 363.4 (49.5)
Top, detailed routes, SS                 493.7 to 541.5 (47.8)        493.5 to 545.9 (52.3)
Top, detailed routes, FF                 296.6 to 330.5 (33.9)        293.4 to 338.3 (44.9)
Tile, global routes, SS                  232.5 to 245.8 (13.3)        232.8 to 245.6 (12.8)
Tile, sign-off extraction, SS            220.6 to 232.2 (11.6)        220.8 to 233.1 (12.3)
Tile, sign-off extraction, FF            124.6 to 135.6 (11.0)        124.4 to 135.5 (11.1)
Flat, clk port to any flop, SS           431.6 to 550.3 (48.2)        429.9 to 556.9 (55.6)
=======================================  ===========================  ===========================

The limits are 595 ps of insertion and 100 ps of skew (specification, section 10).

2.1 The setup that the first trial lost
---------------------------------------

The trial of Release 1.2 that held only the gate-feeding nets gave +60.5 ps of setup at SS
against +65.2 ps. Both worst paths run from u_window_ctrl.cycles_q to max_cycles_q, from a
bank behind an inferred gate to a free register. In the trial the worst start moved from
cycles_q[18] behind clockgate$_2 to cycles_q[1] behind clockgate$_1, whose gated net
carries 5.6 fF against 3.7 fF. The ICGx1 gate drives that net 12 ps slower, and the bank
launched 21.5 ps later (0.5369 ns against 0.5154 ns), of which a 13.7 ps shorter data path
made up all but 4.7 ps. The capture clock was the same to 0.2 ps.

3 Repair by need
================

3.1 Margins
-----------

Hold repair at the tree, global-route and finishing stages now fixes only the endpoints
that miss the margin (tools/README.rst, section 7), and each level's margin is 5 ps plus two
losses measured from worst to worst on a build with the clock layers held and a 10 ps
margin at the top and 15 ps in the tile.

=====================================  ======================  ======================
Hold at FF, ps                         Tile                    Top
=====================================  ======================  ======================
After global-route repair              15.0                    10.0
Sign-off, after extraction             13.6                    4.9
Flat timing                            13.6 (tile endpoints)   0.1 (syn_data[32])
Loss to the sign-off                   1.4                     5.1
Loss from the sign-off to flat timing  0.0                     4.8
Margin, 5 ps plus both losses          7 (6.4)                 15 (14.9)
=====================================  ======================  ======================

In flat timing the syndrome inputs' reference register lies in a tile and clocks earlier
than the top's own reference, which moves their hold by up to 6.8 ps (syn_data[32]: 6.9 ps
in the top's timing with the tile views, 0.1 ps flat). Flat timing now gives the worst
hold at the tiles' endpoints and at the top's beside the overall worst (``make
flat-timing``, columns hold_blk and hold_top).

3.2 Setup buffers at the top's global route
-------------------------------------------

The top's global-route stage of Release 1.2 was run again alone on its tree, with a probe
after setup repair. Six endpoints failed its margin, the worst u_apb_regs.ack_q and the
enables of the boundary gates of tiles 1 and 5, by 30 ps with the margin. The repair then
sized and buffered the whole design, and left 2,379 new cells from 2,391
inserted buffers. The slack at SS through each new cell's output:

=========================  ======
Slack at SS                Cells
=========================  ======
under 60 ps                9
60 to 100 ps               117
100 to 200 ps              460
200 ps and more            1,762
unconstrained              31
=========================  ======

Most drive nets of the tile boundaries (620 cells behind u_boundary drivers) and the
crossbar (445). Placement and the tree's repair had met these paths, and the six failed
again only on the global routes. With the clock layers held, four endpoints failed there, and setup repair of the failing paths
alone (tools/README.rst, section 7) met them by resizing 32 cells and adding none. The top's
global-route stage now uses it.

3.3 Cells by kind
-----------------

The placed cells by kind (``make top-cell-report``, ``make tile-cell-report``) are given
below, at Release 1.2 and now, at the final stage of each level.

==========================  ===========  ===========  ===========  ===========
Kind                        Tile 1.2     Tile 1.3     Top 1.2      Top 1.3
==========================  ===========  ===========  ===========  ===========
Logic                       17,626       17,627       23,811       23,743
Flops                       5,217        5,217        8,864        8,864
Clock gates                 53           53           221          221
Tree buffers                489          489          1,005        952
Hold buffers                1,261        341          4,940        4,408
Setup buffers               1,103        1,102        8,609        6,135
Port buffers                431          431          253          254
Scan                        226          226          212          331
Spares                      272          272          432          456
Tie cells                   46           46           312          312
Total                       26,724       25,804       48,659       45,676
Spares, share of the rest   1.03%        1.07%        0.90%        1.01%
==========================  ===========  ===========  ===========  ===========

Each spare group of the top has a fourth inverter, which takes the top's spares from 432 to
456, with the group names unchanged.

3.4 The top's cell target
-------------------------

The top's target is at most 45,000 placed cells. Four builds were measured, each through
detailed routing at 8 threads.

==================================================================  =======  ===========  ===========
Build                                                               Cells    Setup, ps    Hold, ps
==================================================================  =======  ===========  ===========
Clock layers held, hold and setup repair by need, hold margin 10    44,219   +63.9        +4.9
Hold margin 15, the tile's views before its setup repair at finish  44,961   flow +52.8   flow +12.3
Hold margin 15, the final tile                                      45,807   flow +56.9   flow +11.8
Placement without the kept buffers of timing-driven placement       45,593   flow +41.7   flow +12.1
Setup repair of failing paths alone at detailed placement           45,542   flow +48.5   flow +11.1
The final tile, leaf clock nets held to M4 to M7 (released)         45,676   +71.5        +10.8
==================================================================  =======  ===========  ===========

Setup and hold are the sign-off's at SS and FF where signed, and the flow's after detailed
routing where marked. The first build misses the hold target (5 ps at FF); its count holds
the 432 spares of Release 1.2, and 44,243 with the fourth inverters. The count follows the hold margin:
4,408 of the released top's cells are hold buffers, 3,999 of them added at the tree
stage for 3,302 endpoints that miss 15 ps there. Of the 3,432 cell pins that they drive, 3,285
are flops' scan inputs (1,556 of the pins in the crossbar, 901 in the collector), so the
shift paths between neighbours of a chain are the next cause to examine. Timing-driven placement keeps about 8,200 buffers of its own repair, of which
5,085 are still there after the tree; placed without them, the placement stage's repair
added as many and setup fell by 15 ps. The top stays 676 cells over its target, as
signoff/pending states.

3.5 Change stages
-----------------

Both change stages and their rehearsals ran on the layouts of this release in the project's
build, whose final DEF and GDS equal the clean checkout's. The tile's synthesized netlist
is that of Release 1.2, so its recipes still name net _20275_. The top's synthesis follows
the tile's timing view and renamed many nets, but net u_window_ctrl._0348_, which
eco/top_spine_inverters.tcl and the top's bad change lists name, is still the QN net of
u_window_ctrl.step_q[0], so no recipe had to change.

====================================================================  ============  ===================================
Command                                                               Wall time     Result
====================================================================  ============  ===================================
``make tile-eco-rehearsal``                                           16 min 31 s   stage, metal-only check, proof,
                                                                                    timing (setup +205.6 ps, hold
                                                                                    +5.7 ps) and frozen checks passed;
                                                                                    both bad changes refused
``make top-eco ECO_CHANGES=eco/top_spine_inverters.tcl``              51 s          net u_window_ctrl._0348_ re-driven
                                                                                    through two spare inverters, no
                                                                                    other cell added, removed, changed
                                                                                    or moved, 0 routing violations
``scripts/check_gds_metal_only.py``, base against changed GDS         7 min 19 s    PASS, 0 layers outside metal and
                                                                                    via differ
``signoff run signoff/dunlin_ufd_eco.toml -D layout=eco/final``       10 min 38 s   frozen, equiv, slack and routing
``--only frozen,equiv,slack,routing -j 4 --out build/so13-top-eco``                 passed (setup +71.5 ps, hold
                                                                                    +10.8 ps)
``make top-eco-cases``                                                32 s          both bad change lists refused
====================================================================  ============  ===================================

4 Assertion arming in the sign-off's bench
==========================================

The testbench turns the assertions off at time 0 and on again when a POWER write releases
TRST after the tile clock has run in reset (design review, rows RL-9 and RL-10). Its
arming block sampled the APB signals on the rising pclk edge. Verilator 5.046 runs the APB
master's nonblocking assignments, made in tasks called from initial blocks, as blocking
ones (24 INITIALDLY warnings in the bench's build log) and resumes the master before the
arming block. At the rising edge that ends a POWER write PSEL is therefore already low,
the completion branch never runs, the written value stays 3'b011 and ``$asserton`` is
never reached. A copy of the bench with traces, built by the sign-off's own command line,
showed the ``$assertoff`` at 173.217 ns in test=directed and no ``$asserton``, and then a
further ``$assertoff`` at every POWER write that sets bit 2. A copy with an always-failing
top assertion still ended BENCH PASS there.

The fix keeps the ``$assertoff`` at the start of a POWER write on the rising edge, as
before, and takes the completion (``$asserton``, the written value and its reset) on the
falling edge, where the APB signals are settled in both simulators. It was made and run on
a copy of the project with its own build folder; tb/dunlin_ufd_tb.sv is locked and is not
changed in this release. In traced copies the ``$assertoff`` times equal the release
bench's in all twelve tests in both simulators, and ``$asserton`` comes at 288.217 ns in
Verilator and 298.217 ns in the project's simulator in test=directed (5 ns before the
rising edge that completes the write, as every completion now is).

===========================================================  ==========  ==========================
Sign-off run on the copy, each with its own --out            Verdict     Runs
===========================================================  ==========  ==========================
``--only design,bench``, top                                 FAIL        design 14 of 14, bench 0
                                                                         of 12
``--only design,bench``, tile                                FAIL        design 14 of 14, bench 0
                                                                         of 12
The same, top, with an always-failing top assertion          FAIL        0 of 12, always_fails
                                                                         first in all 12
The same, top, with the recipe assertion_notice_refresh      FAIL        0 of 12, notice_expected
                                                                         first in edge_slots
``--only gatesim``, top, fixed bench                         PARTIAL     24 of 24 passed
``--only gatesim``, top, release bench                       PARTIAL     24 of 24 passed
===========================================================  ==========  ==========================

Once armed, two of the top's assertions fire in every run at both levels on the unchanged
design: ``g_gate_check[1].clock_held_open`` first in seven runs (421 to 2170 ns) and
``g_gate_check[3].offer_while_stopped`` first in five (529 to 4029 ns). No tile assertion
fires. The project's simulator fires neither in any run, and both properties evaluated on
values settled at the falling clk edge find no violation in the twelve runs while the
recipe assertion_gate_held_open gives 179,203. A small case shows the cause: inside a
generate loop, Verilator 5.046 evaluates ``$past``, ``$stable`` and the antecedent of
``|=>`` of iteration 1 against iteration 0's signal. Both top assertions use ``$past`` or
``$stable`` on signals of the ``g_gate_check`` loop, and they fire only in instances 1 to
7. The tile's lost_root uses ``|=>`` on a loop signal of ``g_vertex`` and fired nowhere,
but in Verilator it may not check what the RTL states. This is design review row RL-13.
The fixed bench therefore cannot land until those properties are written so that
Verilator evaluates them as the RTL means, or the sign-off's simulator does; the bench
check would fail at both levels. The gate-level runs pass with the fix and now evaluate
the tiles' assertions after arming (all 48 traced runs arm), while with the release bench
they check none after the first POWER write.

The runs carry these assertions, read from each build's command line and from the
assertion messages in the generated C++: the RTL bench at both levels carries every
assertion (the top's two in eight instances, and in each tile the six link-port checks,
add_on_root, pointer_expected, answer_expected and 42 lost_root); the top's gate-level
runs carry only the tiles' assertions, since the top comes from its netlist and the tiles
from RTL; the tile's gate-level runs carry only the top's; the mutant runs carry none, the
sign-off reading the RTL with its assertions removed (read at the top only); the scan
flushes carry none, their bench having no assertion.

The change of the fix against the release commit, with the changed file's sha256
8c0ff7760646ae50fbdcacba31320e1ed6d0f9ee405c42133f4b5c60267bd0da (the release file's is
558f835dc9b1e8f752c812c5a26adc3ccb59a5118a6753cb8b48d8ef7637d44f)::

    diff --git a/tb/dunlin_ufd_tb.sv b/tb/dunlin_ufd_tb.sv
    index 0da42dc..3151a65 100644
    --- a/tb/dunlin_ufd_tb.sv
    +++ b/tb/dunlin_ufd_tb.sv
    @@ -1926,11 +1926,17 @@ module dunlin_ufd_tb;
       initial $assertoff;
     
       always @(posedge pclk) begin : assertion_arming
    +    if (rst_n === 1'b1 && apb_psel && apb_pwrite && apb_paddr == ADDR_POWER)
    +      if (!apb_penable && apb_pwdata[2] && !power_written[2])
    +        $assertoff;
    +  end
    +
    +  // Completions are sampled on the falling edge, because Verilator drops PSEL
    +  // before this bench sees the rising edge that ends the transfer.
    +  always @(negedge pclk) begin : power_write_completion
         if (rst_n !== 1'b1)
           power_written <= POWER_OFF[2:0];
         else if (apb_psel && apb_pwrite && apb_paddr == ADDR_POWER) begin
    -      if (!apb_penable && apb_pwdata[2] && !power_written[2])
    -        $assertoff;
           if (apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
             if (power_written[2] && power_written[1] && apb_pwdata[2] && !apb_pwdata[1])
               $asserton;

5 The top's mutant row
======================

Each proof of the draw that would set a surviving mutant aside runs under ``prlimit
--cpu=20``, a fixed limit of 20 s of CPU that the .cmd file beside its log shows and that
the configuration's patience does not scale. On the flat eight-tile design the proof of
each survivor ends at that limit with an empty log. The six survivors (five over all
modules, 1, 5, 17, 19 and 33, and control survivor 92) and the port traces that stand in
for the proof are those of runs/release_1_2.rst, section 6. The 'tool:' row of
signoff/pending states the limit. The clean checkout's whole and release runs drew the same
mutants and caught 25 of 30 over all modules and 19 of 20 controls, so the row stays open
with the same survivors.

6 Not run or not met
====================

* The top's mutants stay a 'tool:' row (section 5), so make release fails at the top on
  that row alone.
* The top has 45,676 placed cells against its target of 45,000 (section 3.4 and
  signoff/pending). Every other target of the release was met.
* The fixed testbench is not in the project: tb/dunlin_ufd_tb.sv is locked, and with the
  fix the bench check fails at both levels on row RL-13 (section 4). The recipe with an
  always-failing top assertion was run on the copy only; it is not among tests/cases,
  whose README is generated and locked.
* The sign-off's gate-level, mutant and bench runs evaluate no assertion after the first
  POWER write until the fixed testbench is taken.
* The tile's flow reports clock arrivals at SS only; its FF spread was read on the
  sign-off's extraction with a script outside the project.
* The trials of sections 3.2 and 3.4 ran the stage scripts with a scratch copy of a
  stage or a probe, each through detailed routing at 4 threads in a folder of their own,
  and only the released build was signed off in whole. The power with the array off was
  not measured again.
* DRC ran on sampled windows (36 of 90 in the tile, 205 of 1,025 at the top), the kit has
  no antenna rules and no LVS deck, and one RC model serves all corners.
