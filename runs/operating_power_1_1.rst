==============================================
Power by unit and register bank, Release 1.1
==============================================

1 Runs
======

The runs below were made on a hard-link copy of the clean-checkout build of commit
1cd3e4c (Release 1.1), whose layouts, netlists and parasitics they read unchanged. No
RTL, flow, constraint or sign-off file was changed. Each sign-off run was a power-only run
with its own output folder and two cores, at most two at a time, and all of them were held
to the same four cores.

=================================================================================  ==============================  =========
Command                                                                            Result                          Wall time
=================================================================================  ==============================  =========
``signoff run signoff/dunlin_tile_operating.toml --only power -v -j 2``            8.2495 mW, PARTIAL, power PASS  922 s
``signoff run signoff/dunlin_ufd_operating.toml --only power -v -j 2``             79.942 mW, PARTIAL, power PASS  649 s
``signoff run signoff/dunlin_ufd.toml --only power -v -j 2``                       80.443 mW, PARTIAL, power PASS  763 s
``signoff run signoff/dunlin_ufd_array_off.toml --only power -v -j 2``             14.030 mW, PARTIAL, power PASS  814 s
``signoff run signoff/dunlin_tile.toml --only power -v -j 2``                      8.2989 mW, PARTIAL, power PASS  853 s
tile operating run with the bench instance ``dut.u_tile_7`` (section 5)            8.2444 mW, PARTIAL, power PASS  1,040 s
tile operating run with the bench instance ``dut.u_tile_3`` (section 5)            8.2595 mW, PARTIAL, power PASS  956 s
tile operating run with the bench instance ``dut.u_tile_6`` (section 5)            8.2532 mW, PARTIAL, power PASS  962 s
RTL bench, sustained run at 900 cycles a round, with a per-tile monitor bound in   BENCH PASS                      24 s
``python3 scripts/power_breakdown.py RUN --banks`` on each run above               tables of sections 3 and 4      3 to 6 s
=================================================================================  ==============================  =========

The output folders were build/so-tile-op, so-top-op, so-top-peak, so-array-off,
so-tile-peak and so-tile-op-7, -3 and -6, in that order. Every total equals the Release
1.1 figure: 8.25 mW for the tile and 79.94 mW for the top at the operating point (with
``macro_mw`` 8.2495 for each tile), 8.30 mW and 80.44 mW at the peak, and 14.03 mW with
the array off, which is 13.99 mW of the top on VDD and 0.04 mW for the eight tiles at
their ``macro_mw`` of 0.005 mW. The top's peak run counts each tile with the 8.299 mW of
the tile's own whole run in the release build.

The operating interval is 17,198.7 to 61,233.9 ns at the top and 17,188.7 to 61,223.9 ns
at the tile (44,035 ns, 39,600 clk cycles, the 44 rounds of 900 cycles after the first
window), as the bench's ``FIGURE operating_start_ns`` and ``operating_end_ns`` set them
in each run. The peak interval is 4,304.6 ns and the array-off interval 1,525.3 ns.

2 Method
========

scripts/power_breakdown.py reads a power run's folder: power/instances.tsv for each
instance's power, layout/final.v for the routed netlist, report.json for the totals and,
with ``--banks``, activity/activity.tcl for each pin's activity. It fails on a missing
file, a line that it cannot parse, a netlist cell with no power row, and an instance sum
more than 0.1% from the report's ``power_mw``. On a copy of the release build's tile
sign-off folder with instances.tsv cut to its first 2,000,000 bytes it stopped with ``instances.tsv line 37593
is cut short`` (exit 1), with the first 40,000 lines with ``23164 netlist cells have no
power row`` (exit 1), and with activity.tcl cut to 50,000 lines with ``activity.tcl is
cut short`` (exit 1).

A unit is taken from the instance name where synthesis kept the hierarchy (every flop,
and every cell of the top's units). A cell with a flat name, which is every logic cell
of the tile and the top's repair, hold and clock buffers, is traced through the netlist
as in scripts/unit_cells.py. It belongs to the unit of the flops that it feeds when these
are all of one unit, else to that of the flops that feed it, else it is counted as
shared. Scan enable and scan data pins are left out of the trace. The collector's output
buffer and the round buffer are split from the rest of their units by the rule of
scripts/unit_cells.py, but a cell whose trace finds no flop stays with the rest. Clock
buffers that feed several units are shared out by the number of flops and tile clock pins
that each unit has below them, and the top's buffers below a tile clock gate count with
the tile boundaries.

The groups are the clock tree (every buffer, inverter and clock gate traced from the clk
and pclk ports to a clock pin), flip-flops (every sequential cell), hold buffers
(instances named holdN), repair buffers (rebufferN, load_slewN and max_lengthN) and logic
(the rest, with port buffers and tie cells). The clock tree and flip-flop columns equal
the report's ``clock_power_mw`` and ``sequential_power_mw``, and the other three add up to
its ``combinational_power_mw``, in every run but the array-off one. There the report
counts 0.0026 mW of the buffers below the closed tile clock gates as combinational, and
the script counts them with the clock tree (4.4849 mW against the report's 4.4823 mW).

3 Power by unit and group
=========================

3.1 Tile
--------

The tile's power at the operating point is listed below by unit and group, in mW, from
build/so-tile-op.

========================  ======  ==========  ==========  ======  ======  ======  ======
Unit                      Cells   Clock tree  Flip-flops  Logic   Hold    Repair  Total
========================  ======  ==========  ==========  ======  ======  ======  ======
Vertex array              7,574   0.8417      1.8628      0.0014  0.0000  0.0012  2.7071
Parent table              3,672   0.2904      0.6202      0.0016  0.0000  0.0007  0.9129
Merge arbiter             3,689   0.4715      1.0372      0.0005  0.0000  0.0002  1.5093
Boundary list             2,573   0.2888      0.6316      0.0009  0.0000  0.0004  0.9216
Peeler                    5,025   0.4327      0.9319      0.0009  0.0000  0.0003  1.3658
Link port                 2,602   0.1834      0.4031      0.0010  0.0001  0.0004  0.5880
Neighbour registers       740     0.0746      0.1693      0.0002  0.0000  0.0000  0.2441
Spare cells               272     0.0000      0.0000      0.0000  0.0000  0.0000  0.0000
Shared                    679     0.0000      0.0000      0.0003  0.0000  0.0002  0.0005
Total                     26,826  2.5830      5.6559      0.0070  0.0001  0.0034  8.2495
========================  ======  ==========  ==========  ======  ======  ======  ======

The clock tree and the flops draw 99.9% of the tile's power. The 5,217 flops draw
5.656 mW, about 1.08 uW each, of which 0.0004 mW is the switching of their outputs, so
nearly all of it is the internal power of their clock pins. Logic draws 0.011 mW, because
the state changes in well under 1% of the cycles (section 4).

The tile's unit totals at the operating point and at the peak are compared below, in mW,
from build/so-tile-op and build/so-tile-peak.

========================  =========  =========  ======================
Unit                      Operating  Peak       Logic, repair at peak
========================  =========  =========  ======================
Vertex array              2.7071     2.7124     0.0059, 0.0059
Parent table              0.9129     0.9292     0.0117, 0.0068
Merge arbiter             1.5093     1.5115     0.0018, 0.0010
Boundary list             0.9216     0.9322     0.0073, 0.0040
Peeler                    1.3658     1.3700     0.0039, 0.0021
Link port                 0.5880     0.5961     0.0057, 0.0027
Neighbour registers       0.2441     0.2447     0.0012, 0.0001
Shared                    0.0005     0.0026     0.0015, 0.0011
Total                     8.2495     8.2989     0.0391, 0.0237
========================  =========  =========  ======================

The clock tree is 2.5830 mW in both runs, and the flops draw 5.6524 mW at the peak
against 5.6559 mW at the operating point.

3.2 Top
-------

The top's power at the operating point is listed below by unit and group, in mW, from
build/so-top-op. The tiles count with the configuration's ``macro_mw`` of 8.2495 mW each.

========================  ======  ==========  ==========  ======  ======  ======  =======
Unit                      Cells   Clock tree  Flip-flops  Logic   Hold    Repair  Total
========================  ======  ==========  ==========  ======  ======  ======  =======
Crossbar                  23,068  2.3738      4.9663      0.0033  0.0000  0.0038  7.3473
Collector output buffer   2,476   0.2929      1.0967      0.0002  0.0000  0.0001  1.3899
Collector, rest           3,113   0.4804      0.5811      0.0007  0.0000  0.0003  1.0625
Round buffer              1,993   0.3352      0.7252      0.0004  0.0000  0.0002  1.0610
Ingress, rest             1,633   0.1236      0.2489      0.0001  0.0001  0.0002  0.3729
Window control            3,412   0.3178      0.6847      0.0065  0.0000  0.0009  1.0100
APB                       1,030   0.0572      0.1072      0.0001  0.0000  0.0001  0.1645
Tile boundaries           4,451   0.5196      1.0094      0.0022  0.0000  0.0030  1.5342
Top level                 944     0.0012      0.0024      0.0001  0.0000  0.0001  0.0038
Spare cells and shared    735     0.0000      0.0000      0.0000  0.0000  0.0000  0.0000
Top on VDD                42,855  4.5018      9.4218      0.0136  0.0002  0.0088  13.9462
Tiles (8 x 8.2495)        8                                                       65.9960
Total                     42,863                                                  79.9423
========================  ======  ==========  ==========  ======  ======  ======  =======

The top's unit totals in the three runs are compared below, in mW, from build/so-top-op,
build/so-top-peak and build/so-array-off.

========================  =========  =========  =========
Unit                      Operating  Peak       Array off
========================  =========  =========  =========
Crossbar                  7.3473     7.4224     7.3714
Collector output buffer   1.3899     1.3837     1.4094
Collector, rest           1.0625     1.0692     1.0663
Round buffer              1.0610     1.0584     1.0671
Ingress, rest             0.3729     0.3724     0.3796
Window control            1.0100     1.0236     1.0136
APB                       0.1645     0.1647     0.1653
Tile boundaries           1.5342     1.5539     1.5132
Top level                 0.0038     0.0038     0.0038
Top on VDD                13.9462    14.0522    13.9897
Tiles                     65.9960    66.3911    0.0400
Total                     79.9423    80.4433    14.0297
========================  =========  =========  =========

The top's clock tree is 4.50 mW in all three runs but for the tile boundaries with the
array off (0.5018 mW against 0.5196 mW), where the tile clock gates are closed. Its flops
draw 9.42 to 9.49 mW whether the block decodes, idles between windows or has its array
off, so the top's power on VDD does not follow its load.

4 Register bank activity
========================

A bank's change share is the number of changes of each flop's output over the interval,
per clk cycle, from the activity that the power run used (the output pin's transition
density over half the clk pin's). The table gives the mean and the highest share of its
bits and the number of bits that never changed. The share of cycles in which any bit of
a bank changes is not in the activity; it lies between the highest bit's share and the
sum of all bits' shares (the Sum column, capped at 100%). That share is itself only a
lower bound on the share of cycles in which the bank is loaded, because a load of the
value already held makes no change, so the Mean and Max columns are lower bounds too. The Power column holds the bank's flops and their share of the clock
tree, in mW.

4.1 Tile
--------

The tile's banks at the operating point are listed below from build/so-tile-op, with the
peak's Sum column from build/so-tile-peak.

=============================  =====  ======  ======  ======  =====  ======  ==========
Bank                           Bits   Mean %  Max %   Sum %   Never  mW      Peak Sum %
=============================  =====  ======  ======  ======  =====  ======  ==========
Weights                        584    0.0000  0.0000  0.000   584    0.9214  0.000
Growth counters                584    0.0062  0.0429  3.604   134    0.9157  37.742
Full and pending flags         409    0.0043  0.5657  1.768   332    0.6469  12.994
Vertex flags                   91     0.0015  0.0152  0.136   68     0.1439  1.111
Vertex array control           49     0.0648  0.4141  3.174   5      0.0766  28.985
Parent table                   378    0.0015  0.0126  0.573   245    0.6023  6.820
Root-find engine               197    0.0455  1.1313  8.962   58     0.3082  82.459
Root size and lowest id        756    0.0008  0.0278  0.583   596    1.1965  4.882
Root parity and neutral        84     0.0014  0.0152  0.121   65     0.1322  1.111
Merge arbiter control          113    0.0070  0.0909  0.793   71     0.1800  5.812
Boundary list tags             378    0.0015  0.0126  0.573   246    0.5973  6.458
Boundary list flags            168    0.0025  0.0202  0.424   107    0.2650  2.893
Boundary list control          38     0.0849  0.6111  3.225   4      0.0581  32.007
Peeler levels and ranks        504    0.0005  0.0101  0.247   456    0.8003  1.292
Peeler corrected edges         125    0.0003  0.0051  0.040   117    0.2001  0.568
Peeler control                 231    0.0249  0.0556  5.760   97     0.3642  45.492
Link port request buffer       84     0.0007  0.0202  0.061   81     0.1321  0.000
Link port output messages      140    0.0060  0.1869  0.841   82     0.2185  14.157
Link port input and command    120    0.0595  1.5050  7.141   54     0.1884  56.497
Link port control              30     0.1836  1.8939  5.508   2      0.0474  46.577
Neighbour registers            150    0.0192  0.0657  2.879   95     0.2359  22.113
Tile control                   4      0.0000  0.0000  0.000   4      0.0080  0.000
=============================  =====  ======  ======  ======  =====  ======  ==========

The weights (0.92 mW) never change during decoding, and the growth counters, the parent
table, the root sizes and lowest ids, the tags and the peeler's levels and ranks (together
4.11 mW) each change in well under 1% of the cycles at the operating point.

4.2 Top
-------

The top's banks at the operating point are listed below from build/so-top-op, with the
peak's Sum column from build/so-top-peak.

=============================  =====  ======  =======  =======  =====  ======  ==========
Bank                           Bits   Mean %  Max %    Sum %    Never  mW      Peak Sum %
=============================  =====  ======  =======  =======  =====  ======  ==========
Crossbar input buffers         3,136  0.0047  0.1414   14.702   2,817  5.0225  100.000
Crossbar arbitration           240    0.0054  0.1212   1.301    142    0.3808  29.966
Crossbar output stage          784    0.0042  0.1414   3.316    463    1.2570  72.307
Crossbar notices               345    0.0260  0.6111   8.970    245    0.5483  86.308
Crossbar credits and control   82     0.0733  0.9848   6.010    7      0.1314  100.000
Collector output buffer        1,024  0.0007  0.0051   0.768    763    1.6119  11.909
Collector entries              384    0.0022  0.0354   0.843    310    0.6006  14.777
Collector control              153    0.0214  0.1313   3.273    66     0.2385  41.953
Round buffer                   672    0.0007  0.0101   0.485    565    1.0604  6.097
Ingress reference and input    180    0.0043  0.1111   0.780    70     0.2839  7.905
Ingress control                55     0.0131  0.2222   0.720    42     0.0886  3.901
Window load rounds             336    0.0028  0.0253   0.955    243    0.5327  7.337
Window carry                   84     0.0004  0.0051   0.030    78     0.1330  0.000
Window counters                128    0.2745  17.4470  35.134   91     0.2013  100.000
Window control                 84     2.2283  88.6339  100.000  46     0.1356  100.000
APB registers                  181    0.0000  0.0000   0.000    181    0.1644  0.026
Boundary command registers     376    0.0603  1.5050   22.684   212    0.6099  100.000
Boundary neighbour registers   504    0.0194  0.0707   9.758    317    0.8211  77.551
Boundary control               48     0.3503  2.0505   16.813   24     0.0775  92.948
Top control                    4      0.0000  0.0000   0.000    4      0.0037  0.000
=============================  =====  ======  =======  =======  =====  ======  ==========

The crossbar's input buffers hold 3,136 bits and 5.02 mW, 36% of the top's own power,
and their busiest bit changes in 0.14% of the cycles at the operating point. The 88.6%
of the window control is the barrier's idle counter (``idle_run_q``), which counts and
wraps through every idle cycle between windows. The APB registers are clocked by pclk and
are given per clk cycle like the rest.

5 Tiles other than tile 0
=========================

The tile's power run simulates every tile as the routed netlist and counts the activity
of the one that designs/dunlin_tile.json names (``dut.u_tile_0``). For the runs below, a
scratch clone of the repository named ``dut.u_tile_K`` instead, and nothing else changed.
The RTL bench's sustained run at 900 cycles a round was also run with a monitor bound into
every tile (a scratch file, not kept), which counted over the operating interval the
cycles with ``sts_busy`` high, the messages each way and the bit changes of the full,
grow and root flags, the neighbour outputs and the outgoing message data.

The figures of each tile are listed below. Power is that of the tile's own operating run,
and busy cycles are counted out of the interval's 39,600.

====  ==========  ===========  ==========  ============  =======  ===========
Tile  Power (mW)  Busy cycles  Busy share  Messages out  Reports  Bit changes
====  ==========  ===========  ==========  ============  =======  ===========
0     8.2495      2,212        5.59%       62            8        607
1                 1,990        5.03%       54            3        548
2                 1,833        4.63%       35            3        561
3     8.2595      1,737        4.39%       15            2        429
4                 2,042        5.16%       51            4        1,022
5                 1,817        4.59%       36            5        972
6     8.2532      2,086        5.27%       53            5        1,026
7     8.2444      2,164        5.46%       71            10       1,158
====  ==========  ===========  ==========  ============  =======  ===========

Tile 0 is the busiest by busy cycles, and tile 7 by messages, reports and bit changes.
Tile 3, the least busy, draws the most power (8.2595 mW, 10 uW or 0.12% above tile 0),
and tile 7 the least (8.2444 mW), so the power does not follow the activity. The
difference lies in the flops of every unit (5.6677 mW in tile 3 against 5.6559 mW in
tile 0 and 5.6500 mW in tile 7), whose internal power depends on the value each flop
holds as well as on the clock, while the data activity adds only about 0.05 mW even at
the peak (section 3.1). The four runs span 15 uW (0.18%). Tile 0's run therefore stands
for the runs made within 0.12% at the operating point as built, with the clock free
running, but it is not the highest. Counting each of the four with its own figure and the
other four at tile 0's would raise the top's operating total by 0.009 mW. An idle gate
would stay open in at least each tile's busy cycles, in which tile 0 leads tile 7 by 2%
and tile 3 by 27%.

6 Registers without reset
=========================

The registers below have no reset, from a read of ``rtl/*.sv``. Each peeler register that is
cleared by ``clear`` (reset or LOAD) has a reset through it and is not listed. Widths are
those of the routed netlist.

=====================  ==============================  =====  ============================  ========================================
File                   Register                        Width  Loaded                        Under gating
=====================  ==============================  =====  ============================  ========================================
ufd_window_ctrl.sv     ``load_rounds_q``               336    every cycle                   gains an enable (the cycle that issues
                                                                                            LOAD), so it holds an unknown value from
                                                                                            reset to the first LOAD
dunlin_tile.sv         ``tile``                        3      every cycle, from tile_id     clocked only when the tile's gate is
                                                                                            open, so it holds its starting state until
                                                                                            the first tile clock edge; the gate must
                                                                                            be open during the tile reset
dunlin_tile.sv         ``reset_n``                     1      every cycle, from rst_n       reset pipeline, on the tile clock, which
                                                                                            must run during the tile reset
ufd_ingress.sv,        ``rst_n_q``                     1 in   every cycle, from rst_n       reset pipelines, must not be gated
ufd_collector.sv,                                      each
ufd_window_ctrl.sv,
ufd_xbar.sv,
ufd_tile_boundary.sv
ufd_sync.sv            ``meta_q``, ``sync_q``          1, 3   every cycle                   synchronizers (u_sync_rst,
                                                                                            u_sync_preset, the APB's u_sync_pclk and
                                                                                            u_sync_clk), must not be gated
=====================  ==============================  =====  ============================  ========================================

None of these is a one-cycle pulse register. The one-cycle pulse registers, all with a
reset, are listed below. A bank enable that holds one of them keeps its pulse high for as
long as the clock is stopped.

=====================  =========================================================================================
File                   Registers
=====================  =========================================================================================
ufd_link_port.sv       ``msg_out_req_valid``, ``msg_out_rsp_valid``, ``msg_out_ntc_valid``, ``rpt_valid``,
                       ``command_valid``, ``req_in_valid``, ``rsp_in_valid``, ``notice_in_valid``; credit returns
                       ``msg_in_req_credit``, ``msg_in_rsp_credit``; credits taken in ``out_req_credit``,
                       ``out_rsp_credit``, ``out_ntc_credit``, ``out_rpt_credit``
ufd_vertex_array.sv    ``list_valid``, ``edge_valid``, ``mark_valid``, ``became_full``
ufd_merge_arbiter.sv   ``add_valid``, ``lost_valid``
ufd_boundary_list.sv   ``notice``, ``update``, ``touched_valid``
ufd_tile_boundary.sv   ``cmd_valid_q``
ufd_window_ctrl.sv     ``cmd_valid_q``, ``cmd_load_q``
ufd_xbar.sv            ``send_q``, ``out_valid_q``, ``ntc_valid_q``; credit returns ``in_credit_q``, ``ntc_credit_q``
ufd_collector.sv       ``push_q``, ``carry_valid_q``, ``out_valid_q`` (one cycle for each pop)
ufd_ingress.sv         ``in_valid_q``
=====================  =========================================================================================

7 Gating plan
=============

The figures above set the plan of the specification, section 8.5. The estimates below are
derived from this record's tables alone.

=====================================  ==================================  ===============
Gate                                   Enable                              Estimate
=====================================  ==================================  ===============
Each tile's clock gate in its          fully on and no work for 8 cycles   tile clocked in
boundary unit (idle gating)                                                about 10% of the
                                                                           cycles, 8.25 to
                                                                           about 0.8 mW
ICGx1 on each crossbar input buffer    arrival or head leaving             5.6 mW to under
(RTL, 24 gates)                                                            0.5 mW with its
                                                                           gates
ICGx1 inferred by synthesis on every   the registers' own enable, reset    output stage,
enable of 16 bits or more              included                            collector buffer,
                                                                           round buffer and
                                                                           window counters:
                                                                           4.4 mW to about
                                                                           0.5 mW; tile
                                                                           banks while the
                                                                           tile runs
=====================================  ==================================  ===============

The top's own power should so fall from 13.95 mW to about 5 mW, which with eight tiles at
about 0.8 mW gives some 11 mW at the operating point, against the goal of 40.0 mW. Each
gate costs a gate and a small tree behind it, and the gated flops must be balanced against
the free ones. The top's register banks that load in every cycle (``load_rounds_q``), the
APB registers on pclk and the tile boundaries' registers stay on the free clock.

8 Not run and weaknesses
========================

* The bank figures are per bit. The share of cycles in which any bit of a bank changes
  and the share in which the bank is loaded, which a bank enable needs, were not
  measured. The first lies between the Max and Sum columns, and the second is at least
  the first, since a load of an equal value is not seen.
* Tile 0, which the tile's configuration names, is not the tile of the highest power at
  the operating point (tile 3 draws 0.12% more), and the tiles 1, 2, 4 and 5 were not run.
* The activity comes from runs without cell delays, so glitch power is left out, as the
  power check notes.
* The monitor counts of section 5 come from the RTL bench and cover only the tile's ports
  and flag vectors, not every register.
* A cell that feeds and is fed by several units counts as shared (679 tile cells, 0.0005
  mW at the operating point), and a shared clock buffer is split by flop count, not by the
  wire load of each branch.
* The list of registers without reset is from reading the RTL and was not checked by a
  tool. The list of pulse registers was read from their assignments.
* The tile's operating interval starts 10 ns before the top's in the gate-level runs. The
  cause was not looked for.
* The sign-off runs used two cores each, but the command runs several steps at once, so
  all runs were held to four cores by their affinity.
