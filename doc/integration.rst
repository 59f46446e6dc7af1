==============================
Dunlin-UFD integration notes
==============================

1 Block
=======

Dunlin-UFD (``dunlin_ufd``) is delivered to the chip as one hard block in ASAP7. It holds
eight hardened decoder tiles (``dunlin_tile``) on the switched rail VDD_DEC and the top
level on the always-on VDD, routed to GDS with the tiles' layouts streamed in. The block
has no macros besides its own tiles. Each table below names the run that gave its figures.
The layout figures are those of the routed top and tile of the run
"Second whole sign-off of both levels" (runs/), read from both levels' sign-off reports, the
tile's LEF abstract, the top's final DEF and the reports of the checks on the same layouts.

1.1 Outline
-----------

The outline and placement figures of the block are listed below, from the run
"Second whole sign-off of both levels".

=============================  ===========================================================
Figure                         Value
=============================  ===========================================================
Outline                        401.868 x 247.590 um, 99,498 um2
Outline in rows and sites      917 rows of 0.270 um by 7,442 sites of 0.054 um
Orientation                    R0 as delivered, for which the edges in these notes are given
Tiles                          4 south of the spine at R0 and 4 north of it mirrored about
                               the x axis (MX), each 89.964 x 90.720 um
Spine                          49.950 um between the tile rows, across the full width
Channels between tiles         9.828 to 10.260 um
Tiles to the outline           6.048 um at the west and east edges, 8.100 um at the south
                               and north edges
=============================  ===========================================================

1.2 Pins
--------

Every signal pin stands on the west or east edge of the outline, within the spine's
height, except clk. The pins are listed below by interface from the final DEF of the routed
top of the run "Second whole sign-off of both levels", with their positions in um above
the south edge. The build of that run holds no abstract of the top, and the abstract takes
every signal pin as placed in the DEF (section 7.2). M4 pins are 0.084 x 0.024 um and M6
pins 0.069 x 0.032 um (clk 0.070 x 0.032 um), at least two tracks apart.

==============  ===============================  ====  =====  ======  ==============
Interface       Ports                            Pins  Edge   Layers  Position (um)
==============  ===============================  ====  =====  ======  ==============
Clock           clk                              1     west   M6      10.0
Decoder reset   rst_n                            1     west   M4      114.3
Syndrome input  syn_valid, syn_data, syn_ready   98    west   M4, M6  114.9 to 123.1
APB             pclk, presetn, apb_*             83    west   M4, M6  123.8 to 134.0
Scan enable     scan_en                          1     west   M4      142.1
Scan inputs     scan_in[35:0]                    36    west   M4, M6  101.1 to 146.6
Corrections     cor_valid, cor_data, cor_ready   34    east   M4, M6  113.1 to 134.7
Scan outputs    scan_out[35:0]                   36    east   M4, M6  101.1 to 146.6
Supplies        VDD, VDD_DEC, VSS                3     over   M9      section 2.1
==============  ===============================  ====  =====  ======  ==============

The west edge carries 220 signal pins and the east edge 70. The tile's abstract of the same
run places all 495 of its signal pins on M5 along the edge that faces the spine, 6.816 to
80.664 um from its west corner, and its supply pins on 16 VDD and 16 VSS straps on M6.
Ports and their functions are given in the interface description, sections 1 and 3.

1.3 Keep-outs and layers
------------------------

The abstract blocks M1 to M9 over the whole outline, so the chip routes no wire over the
block and reaches every signal pin from outside the west and east edges. The block sets no
halo of its own. Inside the outline the top keeps its cells 2.16 um from every tile edge,
and the tile keeps its pins 2.0 um from its corners.

The use of each routing layer is listed below, with the signal wire length on each layer
from the top's sign-off report of the run "Second whole sign-off of both levels".

=========  ====================================================  ===========  =============
Layer      Use in the block                                      Top wire     Chip
=========  ====================================================  ===========  =============
M1         Cell pins and rails                                   0 um         no wire over
M2, M3     Signal wires, rails (M2)                              227,506 um   no wire over
M4         Signal wires, top pins                                171,640 um   no wire over
M5, M6     Signal wires, tile pins (M5), tile straps, top pins   180,537 um   no wire over
M7         Top signal wires, clock trunk, top straps             22,115 um    no wire over
M8, M9     Supply mesh only, supply pins on M9                   0 um         bumps only
=========  ====================================================  ===========  =============

Signal routing therefore uses M1 to M7 in the top and M1 to M6 in the tiles. M8 and M9 carry
power only, and the chip meets them only through the bumps of section 2.2.

2 Supplies
==========

2.1 Rails
---------

The block has three supply pins, listed below. Both rails run at 0.7 V over one common
ground, and the block contains no power switch.

=========  =======  ==========================================  ==================  =========
Rail       Voltage  Feeds                                       State               Pins
=========  =======  ==========================================  ==================  =========
VDD        0.7 V    Top level, clamps, tile clock gates          always on           M9 straps
VDD_DEC    0.7 V    The eight tiles                              off in array_off    M9 straps
VSS        0 V      Both                                         always on           M9 straps
=========  =======  ==========================================  ==================  =========

VDD_DEC is switched off by the board regulator, never inside the chip. The tiles name their
own supply pins VDD and VSS, and the top joins them to VDD_DEC and VSS.

2.2 Bump map
------------

Bumps stand at a 50 um pitch over the whole block, with 20 um pads, in 5 rows of 8.
Positions are pad centres in um from the south-west corner of the outline, and column ``c``
(0 to 7) is at x = 25.934 + 50c. The nets of each row are listed below from the committed
bump map of the top's grid (``doc/bump_map.csv``), because the build of the run
"Second whole sign-off of both levels" kept no copy of it. Every feed point of that
run's IR check (section 2.4) lies on one of its pads. ``dunlin_ufd_bumps.csv`` in the
hand-off gives every bump with its position and net.

===  ========  ==========================================  ========  ========  ========
Row  y (um)    Nets                                        VDD       VDD_DEC   VSS
===  ========  ==========================================  ========  ========  ========
0    23.795    VDD_DEC at even columns, VSS at odd         0         4         4
1    73.795    VSS at even columns, VDD_DEC at odd         0         4         4
2    123.795   VDD at every column (over the spine)        8         0         0
3    173.795   VSS at even columns, VDD_DEC at odd         0         4         4
4    223.795   VDD_DEC at even columns, VSS at odd         0         4         4
===  ========  ==========================================  ========  ========  ========

Over the tiles VDD_DEC and VSS alternate in a checkerboard, so every tile has VDD_DEC bumps
in both of its bump rows. The block counts 8 VDD, 16 VDD_DEC and 16 VSS bumps.

2.3 Power
---------

The power of the block is listed below by rail for three workloads. Each figure comes from
the sign-off's power check on the final netlist with its parasitics at TT, with the
activity of a bench run between two FIGURE lines that the run prints. VDD carries the
top's own cells, and VDD_DEC the eight tiles, each counted with the power of a tile's run
on the same workload. runs/peak_power.rst records how the workloads were set up.

=================  ===============================  =====================================
Workload           Activity                         Configurations
=================  ===============================  =====================================
Peak workload      ``test=peak_workload`` from      ``signoff/dunlin_tile.toml``, then
                   ``peak_start_ns`` to             ``signoff/dunlin_ufd.toml``, which
                   ``peak_end_ns``, 8 windows       takes the tile's power from its run
                   decoded back to back with
                   every tile growing in every
                   growth step (4,304.6 ns)
Operating point    ``test=sustained                 ``signoff/dunlin_tile_operating.toml``,
                   +round_period_cycles=900`` from  then ``signoff/dunlin_ufd_operating.toml``
                   ``operating_start_ns`` to
                   ``operating_end_ns``, 44 round
                   periods of 900 cycles at 0.5%
                   (44,035 ns)
Array off          ``test=power_cycle`` from        ``signoff/dunlin_ufd_array_off.toml``
                   ``array_off_start_ns`` to        in the array_off mode
                   ``array_off_end_ns``, tile
                   clocks stopped (1,525 ns)
=================  ===============================  =====================================

The figures are listed below for Release 1.4, from the runs of runs/release_1_4.rst, with
those of Release 1.2 in brackets. The power with the array off was last measured at
Release 1.2. The static drop of section 2.4 is analysed at 1.25 times the peak.

=========  =======================  =======================  ===============  =======================
Rail       Peak workload            Operating point          Array off        1.25 times the peak
=========  =======================  =======================  ===============  =======================
VDD        5.84 mW (5.73)           5.52 mW (5.41)           5.37 mW          7.30 mW
VDD_DEC    42.04 mW, 5.255 a tile   7.22 mW, 0.903 a tile    0                52.50 mW
           (45.41)                  (7.56)
VSS        47.88 mW (51.15)         12.75 mW (12.97)         5.37 mW          59.80 mW
=========  =======================  =======================  ===============  =======================

A tile's clock runs only while the tile has work, so a tile draws 0.903 mW at the
operating point against 5.255 mW at the peak, where it decodes back to back. The top's
runs count every tile with tile 0's figure, which ``make signoff`` takes from the tile's
run on the same workload and writes into the top's ``[power]`` table. ``make
tile-powers`` measures the other seven tiles on their own activity on the same layout;
at Release 1.2 they drew 0.904 to 0.954 mW against tile 0's 0.945 mW, and it was not run
again since. The top's own power is mostly the registers that stay on the free clock, so
it is nearly the same whether the block decodes or has its array off. With the array off
VDD_DEC carries no current, and the top's figure leaves out the 0.005 mW a tile that the
run counted as an upper bound.

2.4 Static IR drop
------------------

The limit is 3% of 0.7 V a rail at 1.25 times the peak power, divided as 0.5% inside the
tile and 2.5% in the top grid (specification, section 11). The drop of the worst tile
copy is added to the top's worst drop on the same rail. The figures below come from the
per-rail IR check (``make checks-ir``) at the peak power of section 2.3, on the routed
layouts of Release 1.4 (run "Release 1.4 of Dunlin-UFD", section 1.1), with the sums of
Release 1.3 in brackets.

=========  =================  =================  ==========================  =======
Rail       Tile               Top                Sum                         Limit
=========  =================  =================  ==========================  =======
VDD        none               1.54 mV, 0.220%    1.54 mV, 0.220% (0.213%)    3%
VDD_DEC    0.80 mV, 0.114%    2.30 mV, 0.329%    3.10 mV, 0.443% (0.478%)    3%
VSS        0.84 mV, 0.120%    3.19 mV, 0.456%    4.03 mV, 0.576% (0.600%)    3%
=========  =================  =================  ==========================  =======

The top grid was fed at the bumps of section 2.2 (24 feed points on VDD and 96 each on
VDD_DEC and VSS). The chip's own drop up to the bump pads is not part of these figures.

2.5 Power intent
----------------

``dunlin_ufd.upf`` describes the block in its own scope. The chip's intent loads it in the
scope of the block's instance and connects its supply ports VDD, VDD_DEC and VSS to the
chip's always-on supply, the board-switched decoder supply and ground. The file is read as
follows.

- PD_TOP holds the whole block on VDD and VSS. PD_DEC holds the eight tile instances on
  VDD_DEC and VSS, and the file connects the tiles' pins VDD and VSS to those nets.
- The strategies ``iso_tile_0`` to ``iso_tile_7`` describe the AND clamps that are already
  in the netlist (``ufd_iso_clamp`` in each ``ufd_tile_boundary``, on VDD, clamp value 0,
  enable ``u_boundary_t/isolate`` active high). No tool may insert further isolation cells
  for them.
- Every output of the block is driven on VDD, so the chip needs no isolation at them. The
  block isolates none of its inputs, so the chip keeps every input driven while VDD is on.
- The block's power states are ``on`` (both rails on) and ``array_off`` (VDD on, VDD_DEC
  off). The chip's power states must never hold VDD_DEC on while VDD is off.
- VDD_DEC may be off only while the POWER register holds the array-off state
  (section 5.2), which the intent cannot express. The chip's power sequence keeps that
  rule.

3 Clocks
========

3.1 clk
-------

clk is the 900 MHz decoder clock (1.111 ns at SS, 0.63 V, 100 C). It enters at the west
edge 10.0 um above the south-west corner, where the chip's clock receiver drives it. A
buffered trunk on M7 runs north to the spine and east along it, and a balanced tree feeds
the eight tile clock gates and the top's registers. The insertion delay from the clk port
to every flop of the block, tiles included, and the skew across the hierarchy are listed
below from flat timing across the hierarchy (``make flat-timing``) on the routed layouts
of the run "Second whole sign-off of both levels", in mode func.

======  ====================  ========  ===============================
Corner  Insertion             Skew      Limit
======  ====================  ========  ===============================
SS      401.9 to 491.1 ps     26.6 ps   595 ps insertion, 100 ps skew
FF      245.6 to 304.1 ps     19.0 ps   none at FF
======  ====================  ========  ===============================

The mean arrival at the top's registers is 445.1 ps at SS, 337.2 ps at TT and 276.7 ps at FF
(top's sign-off report, same run). A chip register that talks to the block's ports is
clocked near that arrival, because the port budgets of section 4 count from it. clk must
run whenever the block is used, also in array_off, because every APB register lives on clk.

3.2 pclk
--------

pclk is the 100 MHz APB clock and is asynchronous to clk, so the chip need not balance it
with clk. Its mean arrival at the top's registers is 67.1 ps at SS (top's sign-off report
of the run "Second whole sign-off of both levels"). Every path between the two clocks ends
in a two-flop synchronizer or is held by a synchronized handshake, and the constraints bound
it to one clk period with no hold check.

3.3 Scan shift
--------------

In scan shift both clocks run at 100 MHz (10 ns). scan_en opens every tile clock gate and
releases the clamps, so the tile chains reach the ports.

4 Port timing
=============

4.1 Conventions
---------------

Every port budget is an external delay counted from the mean clock arrival at the block's
registers. An input budget is the time that the chip's side of the path takes from that
arrival to the pin, and an output budget the time that the chip takes from the pin to its
capturing register, so the block keeps the rest of the period less the uncertainty. The
constraints take the reference as ``-reference_pin`` on the register nearest the mean,
from the procedure ``at_mean_arrival`` that the sign-off installation provides
(``/opt/signoff/sdc.tcl``, which both constraint files source).

The other conditions that the constraints set are listed below.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
Driving cell                BUFx2_ASAP7_75t_R on every input
Load                        5 fF on every output
Uncertainty                 33 ps setup, 8 ps hold, on both clocks
On-chip variation           0.95 early and 1.05 late, cell and net delays
Periods                     clk 1.111 ns in func and array_off and 10 ns in shift, pclk 10 ns
==========================  ==============================================================

4.2 Budgets of the block
------------------------

The budgets of the block's ports are listed below by interface and mode. Every minimum
delay is 0.

==============================  =========  ============  ============  ============
Ports                           Clock      func          shift         array_off
==============================  =========  ============  ============  ============
syn_valid, syn_data, syn_ready  clk        500 ps        500 ps        500 ps
cor_valid, cor_data, cor_ready  clk        445 ps        445 ps        445 ps
apb_*                           pclk       4.5 ns        4.5 ns        4.5 ns
scan_in[34:0], scan_out[34:0]   clk        hold only     4.5 ns        hold only
scan_in[35], scan_out[35]       pclk       hold only     4.5 ns        hold only
rst_n, presetn                  clk, pclk  1.111 ns max  1.111 ns max  1.111 ns max
scan_en                         none       held at 0     held at 1     held at 0
==============================  =========  ============  ============  ============

Outside shift the chains carry no data, so the scan ports are checked for hold only. rst_n
and presetn enter two-flop synchronizers and are bounded by a maximum delay without a
hold check, so the chip may assert and release them at any time. scan_en is held by case
analysis in every mode and is not timed, so the chip changes it with both clocks stopped.

4.3 Budgets of the tile
-----------------------

The tile's own constraints, in the hand-off with its views, give the top's share of each
tile port as a part of the period. They are listed below for reference, because the chip
times the tiles through their Liberty views.

==============================  ============  ==================
Ports                           Share         func, array_off
==============================  ============  ==================
nbr_w_*, nbr_e_*, nbr_x_*       30%           333 ps
rst_n, tile_id                  30%           333 ps
cmd_*, msg_*, rpt_*, sts_*      50%           555 ps
scan_en, scan_in, scan_out      50%           555 ps (5 ns in shift)
==============================  ============  ==================

5 Resets and power
==================

5.1 Resets
----------

All resets are synchronous, because the kit's scan flops have no asynchronous reset, so
the clocks must run through every reset. The minimum lengths are listed below
(specification, section 8.2).

===========  ============  ==================================================================
Reset        Min. length   Source and effect
===========  ============  ==================================================================
rst_n        40 clk        Port, active low. Clears every clk register of the top and returns
                           POWER to the array-off state.
presetn      4 pclk        Port, active low. Clears the pclk side of the APB slave.
tile reset   8 tile clk    POWER.TRST with the tile clock running. Clears every tile register.
===========  ============  ==================================================================

No reset opens a clamp. Every rst_n must therefore be followed by the power-up order of
section 5.2, even where VDD_DEC stayed on.

5.2 Power-down and power-up
---------------------------

The tile rail is switched under the POWER register (address 0x008, interface description,
section 5.2). Its value 0x4 is on (TCLK_EN alone), 0x5 adds ISO, 0x7 adds TRST and 0x3 is
the array-off state (ISO and TRST, clock stopped). Each step below is one APB write, and
consecutive POWER writes are at least 18 clk cycles apart, which holds the tile reset for
its minimum length.

======  ===========================  =====  ================================================
Step    Action                       POWER  Effect
======  ===========================  =====  ================================================
Down 1  CTRL = 0x0                   0x4    No new window starts, and the one in decode
                                            completes
Down 2  Read STATUS until BUSY = 0   0x4    The last trailer is in the output buffer
Down 3  POWER = 0x5                  0x5    Tile outputs clamped to 0
Down 4  POWER = 0x7                  0x7    Tiles in reset, clock running
Down 5  POWER = 0x3                  0x3    Tile clocks stopped
Down 6  VDD_DEC may fall             0x3    Array off
Up 1    VDD_DEC rises and settles    0x3    The chip waits for the regulator
Up 2    POWER = 0x7                  0x7    Tile clocks run with reset and clamps held
Up 3    POWER = 0x5                  0x5    Tile reset released
Up 4    POWER = 0x4                  0x4    Clamps released
Up 5    152 WEIGHT writes            0x4    Weights reloaded (section 5.4)
Up 6    CTRL = 0x1                   0x4    Decoding enabled
======  ===========================  =====  ================================================

A POWER write ends with PSLVERR while DECODE_EN or BUSY is set, and a WEIGHT write or a
write that sets DECODE_EN ends with PSLVERR while POWER is not on. In the on state each
tile's clock gate also closes while the tile has no work (interface description, section
5.2), so VDD_DEC carries little current between windows. The block has no monitor
of VDD_DEC, so step Up 2 must wait until the regulator reports the rail in regulation.

5.3 Ports in each mode
----------------------

What the block's outputs show in each mode is listed below.

===============  =========================  ===========  =================================
Outputs          func                       shift        array_off
===============  =========================  ===========  =================================
syn_ready        Flow control               Scan data    0, because DECODE_EN is clear
cor_*            Corrections and trailers   Scan data    Words left in the output buffer,
                                                         then cor_valid at 0
APB outputs      APB responses              Scan data    APB responses
scan_out[31:0]   Last flop of each tile     Tile chains  0, clamped
                 chain
scan_out[35:32]  Last flop of each top      Top chains   Last flop of each top chain
                 chain
===============  =========================  ===========  =================================

In shift every output toggles with the shifted data and carries no meaning, and VDD_DEC
must be on, because scan_en releases the clamps. In array_off no output is unknown. The
four-state simulation of the final netlist (``make top-four-state``, on the layout of the
run "Second whole sign-off of both levels") showed no unknown value on any top
output or top flop in 77,186 checked cycles, 6,470 of them with the tile rail off. After
power-up, reset and weight reload it compared 18 decoded windows, with 71 corrections,
against the reference model.

5.4 Weight reload
-----------------

The edge weights live in the tiles, so they are lost with VDD_DEC and set to 2 by every
tile reset. After every power-up, and so after every rst_n, all 152 WEIGHT words are
written again (tile ``t``, word ``w`` from 0 to 18 at ``0x400 + 0x80*t + 4*w``, interface
description, section 5.1) before DECODE_EN is set. Windows decoded before the reload use
weight 2 on every edge.

6 Test
======

6.1 Chains
----------

The block has 36 scan chains with one scan_en. Chain ``4t + j`` is chain ``j`` of tile
``t``, chains 32 to 34 hold the top's clk flops and chain 35 the top's pclk flops, so no
chain changes clock. The chains are listed below from the scan flush of the final
netlists (``make top-scan-flush``, on the layout of the run
"Second whole sign-off of both levels"), which shifted a pattern through every chain.
Polarity says whether a chain's output equals its input (true) or its inverse (inverted).

==================  =====  =====  ==========
Chains              Clock  Flops  Polarity
==================  =====  =====  ==========
4t, 4t+1, 4t+2      clk    1,304  true
4t+3                clk    1,305  inverted
32                  clk    2,901  inverted
33, 34              clk    2,902  true
35                  pclk   95     inverted
==================  =====  =====  ==========

The block holds 50,536 scan flops. The longest chain takes 2,902 shift cycles, 29.0 us at
100 MHz. All 36 chains passed the flush.

6.2 Test modes
--------------

The modes in which the block was timed are listed below, from the run
"Second whole sign-off of both levels" at SS, TT and FF.

==========  =======  ========================  ======================================
Mode        scan_en  Clocks                    Use
==========  =======  ========================  ======================================
func        0        clk 1.111 ns, pclk 10 ns  Decoding, and the capture of a scan test
shift       1        clk and pclk 10 ns        Scan load and unload, with VDD_DEC on
array_off   0        clk 1.111 ns, pclk 10 ns  Tile rail off, ISO = 1, TCLK_EN = 0
==========  =======  ========================  ======================================

No test patterns were generated. The chains were only flushed in simulation.

7 Hand-off
==========

7.1 make handoff
----------------

``make handoff`` collects the views of the final databases into ``build/handoff``. It runs
after ``make signoff``, whose power checks give the IR table its load, so
``make signoff handoff`` rebuilds everything from a clean checkout. It runs these steps in
order, and stops at the first that fails.

1. ``make top-handoff``, which builds both levels through ``make tile-handoff`` wherever
   an input has changed, writes the top's abstract and timing views (section 7.2), and
   writes both hand-off folders (``build/tile/handoff``, ``build/top/handoff``).
2. The bump map (``build/top/bump_map.csv``) from the top's grid.
3. ``make top-views-check``, the nine timing views against the routed top (section 7.3).
4. ``make checks-ir``, the per-rail static drop at 1.25 times the peak power.
5. The collection (``scripts/handoff_manifest.py``), which writes the constraints of each
   mode and the manifest. It fails and writes nothing when any input is missing.

``make handoff-collect`` runs step 5 alone, and ``make handoff-cases`` shows it failing on
the missing input of each recipe ``tests/cases/handoff_*.txt``. Nothing that these
targets write is committed.

The files of the hand-off are listed below.

=======================================  ====================  =============================
File                                     View                  Corner or mode
=======================================  ====================  =============================
dunlin_ufd/dunlin_ufd.gds                Layout, tiles in it   none
dunlin_ufd/dunlin_ufd.lef                Abstract              none
dunlin_ufd/dunlin_ufd_MODE_CORNER.lib    Timing                func, shift, array_off at
                                                               slow (SS), typical (TT),
                                                               fast (FF)
dunlin_ufd/dunlin_ufd.def                Layout                none
dunlin_ufd/dunlin_ufd.v                  Netlist               none
dunlin_ufd/dunlin_ufd.spef               Parasitics            SS, TT and FF alike
dunlin_ufd/dunlin_ufd_MODE.sdc           Constraints           func, shift, array_off
dunlin_ufd/dunlin_ufd.upf                Power intent          none
dunlin_ufd/dunlin_ufd_bumps.csv          Bump map              none
dunlin_ufd/dunlin_ufd_ir_rails.csv       IR drop per rail      1.25 times peak
dunlin_ufd/dunlin_ufd_ir_rails.rpt       IR verdicts           1.25 times peak
dunlin_tile/dunlin_tile.gds              Layout                none
dunlin_tile/dunlin_tile.lef              Abstract              none
dunlin_tile/dunlin_tile_CORNER.lib       Timing                slow (SS), typical (TT),
                                                               fast (FF)
dunlin_tile/dunlin_tile.v                Netlist               none
dunlin_tile/dunlin_tile.spef             Parasitics            SS, TT and FF alike
dunlin_tile/dunlin_tile_MODE.sdc         Constraints           func, shift, array_off
manifest.csv                             Manifest              none
=======================================  ====================  =============================

The kit's extraction rules hold one process model, so the flow extracts one RC corner
and each level has one SPEF that serves SS, TT and FF. Each constraints file of a mode is
the level's constraints file with ``SIGNOFF_MODE`` set to that mode in its first command.

7.2 Views of the block
----------------------

``make top-handoff`` writes the abstract (``flow/top/abstract.tcl``) and one timing view a
mode and corner (``flow/top/views.tcl``), nine in all, from the routed top, ``final.odb``
with ``final.spef``, each in a run of the router of its own (``make top-views`` writes the
views alone). Like the layout stages, each is written again only when the content of an
input changes: its script, the final database and parasitics, the constraints, the tile's
abstract and the Liberty of its corner.

The abstract has the die as its outline and every signal pin as placed. It blocks M1 to M9
and the implant layers over the whole outline and keeps the M9 straps as the supply pins.

Each timing view is written with one corner loaded, the kit's Liberty of that corner for
the top's cells and the tile's view of the same corner for the eight tiles, because with
several corners loaded every view gets the slow clock-to-output. It is also written in one
mode, from the top's constraints with ``SIGNOFF_MODE`` set to that mode, so the case
analysis and the clock periods of section 6.2 are those of its name (``dunlin_ufd_shift_fast.lib``
holds mode shift at FF). Its arcs hold the clock tree's insertion, the extracted wires and
the tiles' arcs. The views are written from the top's constraints with the lines below left
out.

=====================================  ==================================================
Lines left out                         Reason
=====================================  ==================================================
set_driving_cell on every input        The model would count the driver into every arc
                                       that starts at an input, the clock's too, and the
                                       chip adds its own driver.
set_false_path -setup to scan_out      A Liberty arc cannot carry it. The chip sets it
                                       again from ``dunlin_ufd_func.sdc``.
set_max_delay and set_false_path       They bound register paths inside the block, which
-hold between clk and pclk             the view does not hold.
=====================================  ==================================================

The timing model leaves out every exception that ends at a pin or a clock and warns. With
those lines kept it wrote the same view, byte for byte past the library name, at all three
corners. The exceptions that start at a port are kept, so the views of func and array_off
have no setup arc at scan_in, and no view has a hold arc at rst_n or presetn. The setup arc
at rst_n and presetn is the check of a clocked input, with the clock's latency taken off the
path, and not the set_max_delay bound, whose value the model leaves aside. The chip
therefore times those inputs as clocked inputs and does not set the block's
``set_max_delay -ignore_clock_latency`` on the view's pins.

Every warning of a view run stops it, except one. The top ties the outer neighbour inputs
of the edge tiles (nbr_w_in of tiles 0 and 4, nbr_e_in of tiles 3 and 7) and tile_id of
every tile to constants, 128 tile inputs that the tile's view times. The timer cannot follow
a constant into a tile's view, and it warns (STA-3793) that gates inside the tile may be
held or switch together where it does not see them. The tile was timed and signed off with
these inputs switching freely, which bounds the tied case, and no path of the top runs
through a tied pin. The view script passes the warning over only when it names exactly the
tied tile inputs that the tile's view times. In array_off the tile clock pins are held at 0
and every tile output is clamped, and the timer also warns that tile inputs switch together
(STA-3792). There both warnings are passed over when they name tile pins alone, every tile
clock pin is held at 0 and no timed path runs through a tile output.

Setup and hold arcs of a view include the block's on-chip variation (0.95 early, 1.05
late). Its clock-to-output arcs are nominal, so that the chip's own derate applies to
them. The view must be read with propagated clocks, because with an ideal clock
the timer takes the view's clock tree path off the clock arrival. In the views checked in
section 7.3 that path is 370.5 to 413.0 ps for clk at SS.

7.3 Checks of the views
-----------------------

``make top-views-check`` reads each of the nine views back in a fresh session as the only
Liberty, into a wrapper around one ``dunlin_ufd`` (``scripts/check_views.tcl``), with
propagated clocks, the derates above, 0 ps port delays and a 5 fF load. The same ports are
timed by the router on the routed top at the same corner, in the view's constraints, with
0 ps port delays and no uncertainty. Each port's clock comes from the top's constraints, and
rst_n and presetn are timed there as clocked inputs, as the view holds them (section 7.2).
A setup or hold figure is the check at the pin (the data's arrival less the required time,
counted from the capturing edge, or the other way round for hold), and a clock-to-output
figure is the arrival at the pin. ``scripts/views_verdict.py`` then fails the view when a
port's figure is found on one side only, or when the two differ by more than 1.0 ps for a
setup or hold check or 2.0 ps for a clock-to-output arc.

Setup and hold checks are the same timing arcs on both sides and agreed within 0.05 ps, so
1.0 ps stands well above their rounding. The clock-to-output arcs are nominal in the view
and derated as a whole in the wrapper, and on the layouts of Release 1.0 the view read up
to 1.50 ps later than the top (scan_out[21], func at SS, a 964 ps arrival). The cause of that gap was not traced. With
5.76 fF, a point of the arc's table, the gap stayed at 1.61 ps, so it is not the table's
interpolation in load. The tolerance of 2.0 ps leaves 0.5 ps above the largest gap, about
0.2% of the longest arrival. ``make top-views-check-cases`` shows the check failing on a
view whose cor_ready setup arc was made 10 ps late (``tests/cases/check_views_*.awk``).

The views of Release 1.4 were written by ``make top-handoff`` in the clean checkout of the
run "Release 1.4 of Dunlin-UFD", and ``make handoff`` ran the check on them there (commit
207a6ff). It compared 536 figures a corner in func, 572 in shift and 440 in array_off, and
every view passed. The largest differences were 0.023 ps on a setup or hold check
(apb_penable) and 1.493 ps on a clock-to-output arc (scan_out[22], shift at SS). At
Release 1.3 (commit 36e2eb0) they were 0.020 ps and 1.358 ps, at Release 1.2 (commit
1f1a53b) 0.021 ps and 1.469 ps, and at Release 1.1 (commit 1cd3e4c) 0.027 ps and 1.35 ps. The figures of the ports that
earlier releases listed are given below for mode func, in ps, from the views of Release
1.1.

=============================  ========  ========  ========  ========  ========  ========
Arc                            SS view   SS top    TT view   TT top    FF view   FF top
=============================  ========  ========  ========  ========  ========  ========
syn_data[29] setup             -44.32    -44.32    -78.49    -78.49    -90.18    -90.18
syn_data[52] hold              192.74    192.74    179.95    179.95    172.25    172.25
cor_ready setup                100.72    100.72    34.13     34.13     4.09      4.09
apb_pwdata[8] setup            84.47     84.47     51.17     51.17     34.81     34.80
apb_pwdata[24] hold            -11.44    -11.44    -0.22     -0.22     2.55      2.55
rst_n setup, clocked           -111.35   -111.35   -107.31   -107.31   -100.63   -100.64
presetn setup, clocked         18.58     18.58     7.56      7.56      2.91      2.91
clk to cor_data[1], late       640.61    639.61    466.30    465.56    368.37    367.82
clk to cor_data[13], early     509.37    509.75    378.22    378.43    303.51    303.55
clk to syn_ready, late         614.26    613.32    453.65    452.94    363.25    362.72
pclk to apb_prdata[24], late   273.07    272.86    181.88    181.59    131.08    130.99
pclk to apb_prdata[4], early   200.46    200.51    137.92    137.92    102.59    102.59
=============================  ========  ========  ========  ========  ========  ========

The largest figures of modes shift and array_off, on clk, are listed below from the same
check (view, and top in parentheses, in ps). In shift the scan ports run at 100 MHz, and in
array_off the clamped tile chains leave scan_out[31:0] without an arc.

==========  ======================================  ==================================
Mode        Check                                   SS, TT, FF
==========  ======================================  ==================================
shift       scan_in[15] setup                       366.46, 202.21, 111.98 (equal)
shift       clk to scan_out, latest (scan_out[16])  1148.54 (1147.69), 833.95 (832.83),
                                                    657.09 (656.28)
shift       clk to scan_out[35] on pclk, latest     826.85 (825.97), 548.63 (548.18),
                                                    394.38 (393.86)
array_off   cor_ready setup                         100.72, 34.13, 4.09 (equal)
array_off   clk to cor_valid, late                  690.64 (689.69), 502.56 (501.84),
                                                    395.11 (394.58)
==========  ======================================  ==================================

The abstract was compared with the final DEF of the same run. Its size, 401.868 x 247.590
um, is the die area. Each of the 290 signal pins has the DEF's layer and rectangle, 220 on
the west edge and 70 on the east edge, on M4 and M6, with clk on M6 at 10.0 um. The supply
pins are the M9 straps, 8 of VDD at 0.5 um and 40 of VDD_DEC and 39 of VSS at 2.0 um.

The abstract of the release build was not compared with its DEF again. It was written anew
by ``make top-handoff`` and came out byte for byte equal to that build's.

7.4 Manifest
------------

``manifest.csv`` begins with comment lines (``#``) that give the commit of the checkout and
the verdict of each level's sign-off report, followed by one row a file with the columns
below.

==========  ====================================================================
Column      Content
==========  ====================================================================
file        Path inside the hand-off folder
sha256      SHA-256 of the file as written
bytes       Size
level       dunlin_ufd or dunlin_tile
view        layout, abstract, timing, netlist, parasitics, constraints, power
            intent, bump map or IR drop per rail
corner      Corner of a timing view or SPEF, empty elsewhere
mode        Mode of a constraints file or timing view, empty elsewhere
signed_off  The sign-off input with the same SHA-256 (for a constraints file, that
            of its source), empty where no sign-off read the file
generator   Script and make target that wrote the file
source      File that was copied, or the source of a constraints file
==========  ====================================================================

The copies are checked against the manifest with the command below, in the hand-off
folder.

.. code-block:: text

   grep -v '^#' manifest.csv | tail -n +2 | awk -F, '{print $2 "  " $1}' | sha256sum -c

8 Limits of the checks
======================

The items below were not checked, or rest on a model narrower than the chip will see.

- The kit has no LVS deck. The sign-off's LVS traced the metal of each GDS to the cells'
  pins and checked that every pin and port is on its net, with the tile's inside left to
  the tile's own run. No device-level comparison was made.
- The kit's DRC deck ran on sampled windows, 36 of 90 in the tile and 205 of 1,025 in the
  top. They held no violation besides 15,396 and 249,615 markers in 13 and 16 rules that the
  kit's stock blocks also break (run "Release 1.4 of Dunlin-UFD", make signoff in the
  clean checkout). The rest of the area was not checked.
- The kit has no antenna rules, so no antenna check was made.
- The kit's cell simulation models hold RVT cells only. The netlist simulations (scan
  flush, four-state) map the LVT and SLVT cells onto the RVT models after showing that
  their Liberty functions are the same.
- The SPEF of each level is extracted at one RC corner, which serves SS, TT and FF, so the
  spread of wire resistance and capacitance between SS and FF is not in the timing.
- The views' clock-to-output arcs read up to 1.50 ps (Release 1.0) and 1.49 ps (Release
  1.4) later than the routed top, for a cause that was not traced (section 7.3).
- The views carry the resets as clocked inputs, not their set_max_delay bound (section 7.2).
- The abstract of the top was compared with the DEF of the run "Tile and top on the 52%
  tile outline" only (section 7.3).
- The drop was analysed static only. Dynamic drop and electromigration were not analysed.
- Power comes from zero-delay simulated activity, so glitch power is left out.
- No check compared the top's abstract with its GDS.
- Hold at FF is met with +6.2 ps in the tile and +6.7 ps in the top, and +6.2 ps in flat
  timing across the hierarchy (Release 1.4), which leaves little room for an ECO, in
  particular for a metal change at the tile boundary.
- The top's operating run counts every tile with tile 0's power, which ``make signoff``
  writes into the run's ``[power]`` table from the tile's operating run
  (``scripts/tile_operating_power.py``). ``make tile-powers`` runs the tile's power check
  on the activity of each of the other seven tiles and lists all eight, but its figures
  do not enter the top's run.
- The change stages re-drive nets only. A change that uses a further input of a spare
  gate, clocks a spare flop or removes a base cell needs a script of its own.
- The tile's spare flops hold whatever state they power up in, and the top's are held in
  reset.

9 Spare cells and metal-only changes
====================================

Both levels hold groups of spare cells, so that a fault found after tape-out can be
mended by a change of the metal and via layers alone. The groups are placed by each
level's global placement stage before the logic is placed, and stand fixed. Every spare
input is tied, every spare output is open, and no spare is in a scan chain or on the
scan_en tree.

9.1 Spare cells
---------------

The groups of each level are listed below. The tile's figures are those of the run
"Tile spare cells and the metal-only change rehearsal" and the top's those of the run
"Top spare cells and the metal-only change stage", both built from their own commits.
The counts and shares are those of Release 1.4 (``make tile-cell-report`` and ``make
top-cell-report``), the top's distance is that of its final stage, and the tile's distance
is that of Release 1.3 (run "Release 1.3 of Dunlin-UFD", section 3.3).

===============================  =================================  =================================
Figure                           Tile                               Top
===============================  =================================  =================================
Settings                         ``flow/tile/settings.tcl``         ``flow/top/setup.tcl``
Grid                             4 x 4 over the core, 21.95 x       12 x 2 over the spine, 33.3 x
                                 21.87 um apart                     22.8 um apart
Groups                           16                                 24
Cells                            272                                456
Share of the other placed cells  1.06% of 25,663                    1.06% of 43,169
Cell area                        30.3 um2                           49.7 um2
Farthest placed cell from a      14.6 um (limit 30 um)              20.2 um
group
===============================  =================================  =================================

Each group holds the cells below. The tile's gate inputs that are tied high are those of
the NAND2 and OAI21, and all others are tied low, so that every gate output is at a
constant level.

===========================  ====  ===  ===================================================
Cell                         Tile  Top  Inputs
===========================  ====  ===  ===================================================
INVx1_ASAP7_75t_R            3     0    Tied low
INVx2_ASAP7_75t_R            0     4    Tied low
BUFx2_ASAP7_75t_R            2     2    Tied low
NAND2x1_ASAP7_75t_R          2     3    Tied high in the tile, low in the top
NOR2x1_ASAP7_75t_R           2     2    Tied low
AOI21x1_ASAP7_75t_R          1     2    Tied low
OAI21x1_ASAP7_75t_R          1     2    Tied high in the tile, low in the top
AOI22x1_ASAP7_75t_R          1     0    Tied low
DFFASRHQNx1_ASAP7_75t_R      2     2    D and CLK tied low. SETN and RESETN tied high in the
                                        tile, SETN high and RESETN low in the top
TIEHIx1_ASAP7_75t_R          1     1    Drives the group's high inputs
TIELOx1_ASAP7_75t_R          2     1    Drives the group's low inputs, at most 12 each in
                                        the tile
===========================  ====  ===  ===================================================

The spare flops are the kit's only flops with a reset. Their clock pins are tied, so they
are no clock sinks, and a change that uses one gives it a clock, data and a reset. The
tile's spare flops hold whatever state they power up in, and the top's are held in
reset. The tie nets, the tie cells and the spare gates are dont_touch, because repair
would otherwise give every tied pin a tie cell of its own. The spare flops are not,
because a dont_touch flop stops the clock tree builder.

In the tile the groups stand at the centres of a grid of equal cells over the core, no
farther apart than the pitch of 25 um. The cells of a group stand side by side eastward
from that point, in the nearest row with room within a quarter of the pitch. The spares
take their names from their group and kind (``spare_1_1_inv_0``), with the tie cells
``spare_1_1_tielow_0`` and ``spare_1_1_tiehigh_0``. The floorplan check
(``make tile-check``) passes the placed tile only when every group holds the mix, fixed,
with each input on a tie net of its own group and no gate output in use (item
``spares``), and when every placed cell lies within 30 um of a group's outline (item
``spare_reach``). ``make tile-check-cases`` shows both items failing on a movable spare
and on a tile with the middle columns' groups removed.

At the top the groups stand on a grid over the spine, whose extent the flow takes from
the rows, no more than 36 um apart in either direction. The
spine of 399.7 x 45.6 um then holds 12 columns of 2 groups, 33.3 um apart along the spine
and 22.8 um across it. The channels between the tiles hold no group, and every placed top
cell lies within 20.3 um of a group's centre.

At the top the spare flops' RESETN is held low, so each holds a known state from
power-up. The four-state simulation of the top (``make top-four-state``) reads the 48 spare flops among its 8,856
flop outputs and found none of them unknown. The clock pin is tied, so the spare flops are
no clock sinks. A change that uses a spare flop ties RESETN high and gives it a clock and
data.

Spare cells are named by the prefix ``spare_``, their group and their kind
(``spare_15_inverter_0``, with the tie nets ``spare_15_low`` and ``spare_15_high``).
``flow/top/setup.tcl`` holds the mix, the pitch and the prefix. Each layout stage from
global placement on reports the groups in ``reports/STAGE.spares.rpt`` and stops when a
spare is not fixed or a free spare has an input off its tie cells.

The spares cost the top 17.9 ps of setup slack at SS and 0.2 ps of hold slack at FF. The
table below compares the routed top of that build with one built the same way from the
commit before the spares (f96a679), both with the same tile
(``13_finish.summary.rpt``).

=======================  ===============  ===============
Figure                   Without spares   With spares
=======================  ===============  ===============
Setup slack, SS          +89.0 ps         +71.1 ps
Hold slack, FF           +10.0 ps         +9.8 ps
Placed top cells         42,122           42,576
Cell area                6,486.7 um2      6,528.9 um2
Spine utilization        35.6%            35.8%
Die                      99,498 um2       99,498 um2
=======================  ===============  ===============

The sign-off's checks that the spares touch ran on the build with spares (``signoff run
signoff/dunlin_ufd.toml --only design,timing,placement,routing,structure,grid -j 4``,
27 min 35 s). All 13 checks passed, in every mode at every corner, with +83.8 ps of
setup slack at SS and +10.3 ps of hold slack at FF. The sign-off's other checks, the
tile with spares and the hierarchy's flat timing were not run on it. The stage checks
and their recipes (``make top-stage-check-cases``), the scan flush of all 36 chains
(``make top-scan-flush``) and its recipes (``make scan-flush-cases``), and the four-state
simulation passed on it. Recipes ``tests/cases/top_stage_check_spare_*.tcl`` show the
spare check failing on a spare that is not fixed and on a free spare with an input off
its tie net.

The scan swap and the chain stitching take scan flops only, so the spare flops join no
chain. The constraint check of each stage allows the spare flops' clock pins, and those
only, as register pins without a clock. The scan flush leaves a spare flop out of its
count only where the flop's name begins with ``spare_`` and its clock pin is held in
shift mode. In the tile's flush 32 spare flops were so left out, and none of the 5,217
scan flops was on no chain or on two.

9.2 Metal-only change stage
---------------------------

A change is made by the command below, on a copy of the routed layout of either level.

.. code-block:: text

   make tile-eco ECO_CHANGES=FILE
   make top-eco ECO_CHANGES=FILE

The stage (``flow/tile/eco.tcl``, ``flow/top/eco.tcl``) writes ``final.odb``,
``final.def``, ``final.v``, ``final.spef`` and ``final.gds`` into ``build/tile/eco`` or
``build/top/eco``, beside the copy of the base (``base.odb``, ``base.def``, and in the
tile ``base.gds``) and its own reports. The base layout is left as it is.

The change list is a Tcl file of ``redrive`` commands, the same at both levels.

.. code-block:: tcl

   redrive NET {SPARE ...}

NET keeps its driver and feeds the first spare, each spare feeds the next, and the last
drives every load and output port that NET had. A spare is given by its instance name,
or as ``{NAME PIN}`` for a cell of several inputs, whose other inputs stay tied. A spare
whose output is in use already is refused. Names are those of the routed database, so a
name with brackets goes in braces. The tile's stage runs the steps below.

1. Every instance is recorded with its cell, place, orientation and placement status.
2. Incremental global routing starts. Each spare input leaves its tie net, and the nets
   are joined as the list says.
3. Every net whose pins changed, and every net on a moved cell, loses its wires.
   Incremental global routing and detailed routing route them again, with every other
   wire kept.
4. The router's violation markers are counted, and the antenna, placement, supply and
   constraint checks of the layout stages run.
5. The layout, netlist and parasitics are written. Setup and hold at both corners go to
   ``reports/eco.summary.rpt``, and the paths through each change's last spare to
   ``reports/eco.paths.rpt``.
6. The stage fails if the router left a marker, or if any instance was added, removed,
   moved or changed against step 1. Its outputs stay, so that the GDS of a bad change
   can still be checked.
7. The GDS is streamed from the new DEF as the tile's GDS step does, and
   ``scripts/check_gds_metal_only.py`` compares it with the base GDS.

The metal-only check compares the two layouts layer by layer and passes only when every
layer that differs is a metal or via layer of the kit's layer map (M1 to M9, V0 to V9,
with their pin and label purposes), the outlines and units are equal, every cell that
draws a base layer stands in the same places in both, and no such cell is drawn
differently.

The changed tile is then proved equal to its RTL by the same proof as the final tile
(``make tile-eco-equiv``), and signed off with ``signoff/dunlin_tile_eco.toml``, the tile's
own configuration with a frozen table that compares the result with ``base.def``. It is
read as ``signoff run signoff/dunlin_tile_eco.toml -D layout=eco/final``, and
``make tile-eco-signoff`` runs its timing and frozen checks. The frozen table keeps the
ports, pins and their order, the outline, the clock tree, the placement and the cell
layers, and of the logic allows only what the sign-off counts as buffers and inverter
pairs. A functional change needs resynthesized RTL and a configuration of its own.

The stage handles re-driven nets only. It does not connect more than one input of a
spare gate, give a spare flop a clock or remove a base cell, and such a change needs a
script of its own on the same steps.

9.3 Rehearsal on the tile
-------------------------

``make tile-eco-rehearsal`` rehearses the stage on the routed tile with
``tests/cases/eco_two_inverters.tcl``, which re-drives the net ``_05882_`` through the two
spare inverters ``spare_1_1_inv_0`` and ``spare_1_1_inv_1``. The net's driver, a NOR2,
stands 2 um from the group, and its two loads 13 um north of it. The results are listed
below, from the run "Tile spare cells and the metal-only change rehearsal".

==========================================  ==============================================
Figure                                      Result
==========================================  ==============================================
Stage                                       15 s, 4 nets rerouted, no router marker
Cells added, removed, moved, resized        0, 0, 0, 0 (the sign-off's frozen check)
Layers that differ from the base            M2 to M5, V1 to V4
Metal-only check                            5 of 5 items passed
Proof against the RTL                       passed, equal
Setup slack, func, SS                       +180.0 ps, as on the base
Hold slack, func, FF                        +13.8 ps, as on the base
Slack through the change                    +340.7 ps setup, +117.0 ps hold
==========================================  ==============================================

The target then runs ``make tile-eco-cases``, in which two bad change lists must each be
refused. ``eco_moved_cell.tcl`` makes the same change and trades the places of a logic cell
and the filler east of it. The stage stops on the two moved cells, and the metal-only
check fails on items ``base_layers`` and ``cells``. ``eco_one_inverter.tcl`` re-drives the
net through one inverter only. The stage and the metal-only check pass, and the proof
finds the changed tile different from its RTL.

9.4 Trial at the top
--------------------

The top's stage (``flow/top/eco.tcl``) runs the same steps, with the GDS streamed with the
tile's GDS merged in as the top's own GDS step does, and it stops at the first step that
fails. ``make top-eco-cases`` shows the stage stopping on a change list that names one spare
twice and on one that changes the status of a base cell (``tests/cases/top_eco_*.tcl``).

The stage was run once on the routed top with ``eco/top_spine_inverters.tcl``, which
re-drives the QN net of u_window_ctrl.step_q[0] (5 loads, 17 um from group 15) through two
of its spare inverters and so keeps the function. Its results are listed below.

====================================  ==============================================
Item                                  Result
====================================  ==============================================
Cells added, removed, changed, moved  None
Routing violations                    0
Setup through the change, SS          +208.2 ps
Hold through the change, FF           +69.2 ps
Setup and hold of the top             +71.1 ps at SS and +9.8 ps at FF, as before
GDS against the base, by              Differs in M2 to M5 and V1 to V4 only, with
``scripts/check_gds_metal_only.py``
                                      623,505 placements of 321 cells with base
                                      layers unchanged
Wall time                             43 s, and 6 min 23 s for the GDS comparison
====================================  ==============================================

A change is signed off with ``signoff/dunlin_ufd_eco.toml``, the top's own configuration
with a frozen table that compares the result with ``base.def``::

    signoff run signoff/dunlin_ufd_eco.toml -D layout=eco/final

The frozen table allows no change of placement, pins or outline, and no change of the
cell layers. Of the logic it allows only the changes that the sign-off counts as buffers
and inverter pairs. A functional change needs a patch of the RTL in ``eco/`` and a
configuration of its own, with its own targets.

For the rehearsal, the checks frozen, equiv, slack and routing of that configuration were
run (``--only frozen,equiv,slack,routing -j 4``, 11 min 24 s), and all four passed. The
frozen check found 0 cells added, removed, resized or moved and 4 nets rerouted. The
equivalence proof compared the routed netlist with the synthesized one with scan_en at 0,
and the slack check gave +83.8 ps of setup slack at SS and +10.3 ps of hold slack at FF,
as on the base. The changed net also feeds the scan input of the next flop of chain 33,
so the scan flush was run on the changed netlist (``make scan-flush-run LEVEL=top``), and
all 36 chains passed, chain 33 with its two new inverters. The other checks of the
sign-off were not run on the changed top.


9.5 Spares and changes on the released layouts
----------------------------------------------

The spares and both change stages were measured again on copies of the build of the first
run of "Release 1.1 candidate runs", whose final DEF and GDS have the same sha256 as those
of the run "Release 1.1 of Dunlin-UFD". The figures are listed below.

==========================================  ===========================  ============================
Figure                                      Tile                         Top
==========================================  ===========================  ============================
Spare cells, groups                         272, 16                      432, 24
Other placed cells                          26,554                       42,423
Farthest placed cell from a group           14.8 um                      20.3 um
Change list                                 ``eco_two_inverters.tcl``    ``top_spine_inverters.tcl``
Nets rerouted, router markers               4, 0                         4, 0
Cells added, removed, moved                 0, 0, 0                      0, 0, 0
Metal-only check                            5 of 5 passed                5 of 5 passed
Proof of the changed layout                 equal to the RTL             equal to the synthesized
                                                                         netlist
Setup at SS and hold at FF, sign-off        +180.0 ps, +13.8 ps          +31.4 ps, +9.8 ps
Slack through the change, setup and hold    +340.7 ps, +117.0 ps         +212.2 ps, +71.1 ps
==========================================  ===========================  ============================

The tile's change list is in tests/cases and the top's in eco. At the tile
``make tile-eco-rehearsal`` ran the whole rehearsal in 15 min 31 s, with both
bad change lists refused. At the top ``make top-eco`` took 47 s, the metal-only check 6
min 49 s, and ``signoff run signoff/dunlin_ufd_eco.toml -D layout=eco/final --only
frozen,equiv,slack,routing -j 4`` passed its 4 checks in 12 min 41 s. The changed layouts'
other sign-off checks were not run.
